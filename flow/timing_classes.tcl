# ============================================================================
# timing_classes.tcl : worst slack and failing endpoints by path class
# ============================================================================

# Setup at the slow corner and hold at the fast one, each in a session of
# its own: with both loaded, a generated clock's latency mixes them. A
# failing endpoint counts once, in the class of its worst path.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set corner slow
if {[info exists ::env(ME_CLASS_CORNER)]} {
  set corner $::env(ME_CLASS_CORNER)
}
set stage_odb $cts_dir/6_cts.odb
if {[info exists ::env(ME_CLASS_ODB)]} {
  set stage_odb $::env(ME_CLASS_ODB)
}
set out_file $report_dir/classes_$corner.txt
if {[info exists ::env(ME_CLASS_OUT)]} {
  set out_file $::env(ME_CLASS_OUT)
}

set lines {}
proc say {line} {
  global lines
  puts $line
  lappend lines $line
}
proc finish {status} {
  global lines out_file
  file mkdir [file dirname $out_file]
  set handle [open $out_file w]
  puts $handle [join $lines "\n"]
  close $handle
  exit $status
}
proc fail {message} {
  say "FAIL: $message"
  finish 1
}

set checks {slow {max setup} fast {min hold}}
if {![dict exists $checks $corner]} {
  fail "no corner $corner, only [dict keys $checks]"
}
lassign [dict get $checks $corner] delay check
if {![file exists $stage_odb]} {
  fail "no stage at $stage_odb"
}

# ----------------------------------------------------------------------------
# Session of one corner
# ----------------------------------------------------------------------------
set_thread_count $route(threads)
set scene [read_corner_scene $stage_odb $corner]
source $platform_dir/setRC.tcl
hook_extraction_rules [dict get $rc_rules $corner]
set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)

set final [expr {[file tail $stage_odb] eq "final.odb"}]
if {$final} {
  set spef [file dirname $stage_odb]/final_$corner.spef
  if {[catch {read_spef $spef} message]} {
    fail "read_spef $spef: $message"
  }
  set wires "extracted ([file tail $spef])"
} elseif {[info exists ::env(ME_CLASS_WIRES)] && $::env(ME_CLASS_WIRES) eq "global_routing"} {
  estimate_parasitics -global_routing
  set wires "estimated from global routes"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}
# Port delays count from the built tree's register mean
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]
set period [get_property [get_clocks clk] period]
say "Path classes of [file tail [file dirname $stage_odb]]/[file tail $stage_odb], $corner corner, $check,\
  clk $period ns, propagated clocks, wires $wires"

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set gates  {}
foreach cell [get_cells -hierarchical *] {
  if {[is_clock_gate_master [get_property $cell ref_name]]} {
    lappend gates $cell
  }
}
set gate_enables [get_pins -of_objects $gates -filter "name == GATE"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"]
set macro_data   [get_pins -of_objects $macros -filter "direction == output"]
set reset_cells {}
foreach cell [get_cells u_core_reset.*stage*] {
  if {![string match *stage1* [get_full_name $cell]]} {
    lappend reset_cells $cell
  }
}
set reset_starts [get_pins -of_objects $reset_cells -filter "name == CLK"]
set fill_inputs  [get_ports -filter "direction == input" fill_*]
set res_outputs  [get_ports -filter "direction == output" res_*]
set wrap_ends    [get_pins -quiet u_ref_addr.s1_addr*/D]
set ring_starts  [get_pins -quiet -of_objects [get_cells -quiet u_regs.ring_depth*] -filter "name == CLK"]
set load_ends    [get_pins -quiet u_core.wb_memory*/D]
foreach {name value} [list gates $gates macros $macros reset $reset_cells fill $fill_inputs res $res_outputs] {
  if {[llength $value] == 0} {
    fail "no $name found"
  }
}

# Class of a path by its start and end point names
proc path_class {start end start_cell end_cell} {
  global gate_names macro_names reset_names
  set end_gate  [dict exists $gate_names $end_cell]
  set end_macro [dict exists $macro_names $end_cell]
  if {[dict exists $reset_names $start_cell]} {
    if {$end_gate}  { return "sync to gates" }
    if {$end_macro} { return "sync to macros" }
    return "sync, other"
  }
  if {$end_gate}  { return "gate enables" }
  if {$end_macro} { return "macro inputs" }
  if {[dict exists $macro_names $start_cell]} { return "macro read data" }
  if {[string match fill_* $start]} { return "fill inputs" }
  if {[string match res_* $end]} { return "result outputs" }
  if {[string match u_ref_addr.s1_addr* $end_cell]} { return "wrap" }
  if {[string match u_regs.ring_depth* $start_cell]} { return "RING_DEPTH read" }
  if {[string match u_core.wb_memory* $end_cell]} { return "register read" }
  return "datapath"
}
set gate_names  [dict create {*}[concat {*}[lmap cell $gates {list [get_full_name $cell] 1}]]]
set macro_names [dict create {*}[concat {*}[lmap cell $macros {list [get_full_name $cell] 1}]]]
set reset_names [dict create {*}[concat {*}[lmap cell $reset_cells {list [get_full_name $cell] 1}]]]

proc pin_cell {pin} {
  if {[get_property $pin is_port]} {
    return ""
  }
  return [get_full_name [get_cells -of_objects $pin]]
}

# Worst path of a query, as slack, start and end, or an empty list
proc worst_of {query} {
  global delay scene
  set paths [find_timing_paths {*}$query -path_delay $delay -scenes $scene -group_path_count 1]
  set worst {}
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack eq "" || $slack eq "INF"} continue
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] \
                   [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set class_names {"gate enables" "macro inputs" "macro read data" "sync to gates" "sync to macros"
                 "sync, other" "fill inputs" "result outputs" "wrap" "RING_DEPTH read" "register read"
                 "datapath"}
set class_queries [dict create \
  "gate enables"    [list -to $gate_enables] \
  "macro inputs"    [list -to $macro_inputs] \
  "macro read data" [list -through $macro_data] \
  "sync to gates"  [list -from $reset_starts -to $gate_enables] \
  "sync to macros" [list -from $reset_starts -to $macro_inputs] \
  "sync, other"    [list -from $reset_starts] \
  "fill inputs"     [list -from $fill_inputs] \
  "result outputs"  [list -to $res_outputs]]
if {[llength $wrap_ends] > 0} {
  dict set class_queries "wrap" [list -to $wrap_ends]
}
if {[llength $ring_starts] > 0} {
  dict set class_queries "RING_DEPTH read" [list -from $ring_starts]
}
if {[llength $load_ends] > 0} {
  dict set class_queries "register read" [list -to $load_ends]
}

# Failing endpoints, each by its worst path
set count [dict create]
set worst [dict create]
foreach name $class_names {
  dict set count $name 0
}
set failing [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
               -endpoint_path_count 1 -slack_max 0.0]
foreach path $failing {
  set slack [get_property $path slack]
  set start_pin [get_property $path startpoint]
  set end_pin   [get_property $path endpoint]
  set start [get_full_name $start_pin]
  set end   [get_full_name $end_pin]
  set class [path_class $start $end [pin_cell $start_pin] [pin_cell $end_pin]]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [lindex [dict get $worst $class] 0]} {
    dict set worst $class [list $slack $start $end]
  }
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------
say [format "%-16s %8s %9s  %s" class failing worst_ns "worst path"]
set overall ""
foreach name $class_names {
  set best {}
  if {[dict exists $class_queries $name]} {
    set best [worst_of [dict get $class_queries $name]]
  } elseif {[dict exists $worst $name]} {
    set best [dict get $worst $name]
  }
  if {$name eq "datapath" && $best eq {}} {
    # No failing datapath endpoint: the worst register-to-register path
    # among those of no other class
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 200 -sort_by_slack \
                    -endpoint_path_count 1 -from [all_registers -clock_pins] -to [all_registers -data_pins]] {
      set start_pin [get_property $path startpoint]
      set end_pin   [get_property $path endpoint]
      if {[path_class [get_full_name $start_pin] [get_full_name $end_pin] \
             [pin_cell $start_pin] [pin_cell $end_pin]] eq "datapath"} {
        set best [list [get_property $path slack] [get_full_name $start_pin] [get_full_name $end_pin]]
        break
      }
    }
  }
  if {$best eq {}} {
    if {[lsearch {"sync to macros" "wrap" "RING_DEPTH read" "register read"} $name] >= 0 &&
        [dict get $count $name] == 0} {
      say [format "%-16s %8s %9s  %s" $name - - "no such path in this netlist"]
      continue
    }
    fail "no path of class $name"
  }
  lassign $best slack start end
  set overall [expr {$overall eq "" ? $slack : min($overall, $slack)}]
  say [format "%-16s %8d %9.3f  %s -> %s" $name [dict get $count $name] $slack $start $end]
}
say [format "Failing endpoints: %d, worst %s slack %.3f ns" [llength $failing] $check $overall]
finish 0
