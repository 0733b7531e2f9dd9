# ============================================================================
# check_reset_timing.tcl : core reset assertion into macros, gates and ports
# ============================================================================

# Setup is judged at the slow corner and hold at the fast one, each corner
# in a session of its own. With both loaded, a generated clock's latency
# mixes them.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

# Corner, layout and report folder
set corner slow
if {[info exists ::env(ME_RESET_CORNER)]} {
  set corner $::env(ME_RESET_CORNER)
}
set layout_dir $final_dir
if {[info exists ::env(ME_RESET_LAYOUT)]} {
  set layout_dir $::env(ME_RESET_LAYOUT)
}
set reset_reports $report_dir
if {[info exists ::env(ME_RESET_REPORTS)]} {
  set reset_reports $::env(ME_RESET_REPORTS)
}

set checks      {slow {max setup} fast {min hold}}
set clear_pins  {RESET_B SET_B}
set path_limit  1000000

# Table lines and failures
set failures 0
set lines    {}
set check    ""
set overall  ""

proc say {line} {
  global lines
  puts $line
  lappend lines $line
}

proc fail {message} {
  global failures
  say "FAIL: $message"
  incr failures
}

proc finish {} {
  global lines failures corner check overall reset_reports
  set worst [expr {$overall eq "" ? "no" : [format "%.3f ns" $overall]}]
  say "Reset timing, $corner corner: worst $check slack $worst, $failures failures"
  file mkdir $reset_reports
  set out [open $reset_reports/reset_timing_$corner.txt w]
  puts $out [join $lines "\n"]
  close $out
  exit [expr {$failures > 0}]
}

# ----------------------------------------------------------------------------
# Layout and one corner
# ----------------------------------------------------------------------------

# Inputs
if {![dict exists $checks $corner]} {
  fail "no corner $corner, only [dict keys $checks]"
  finish
}
lassign [dict get $checks $corner] delay check
set spef_file $layout_dir/final_$corner.spef
foreach file [list $layout_dir/final.odb $spef_file] {
  if {![file exists $file]} {
    fail "no $file"
  }
}
if {$failures > 0} {
  finish
}
file mkdir $reset_reports
say "Layout $layout_dir, $corner corner, $check"

# Session of one corner
set_thread_count $route(threads)
set scene [read_corner_scene $layout_dir/final.odb $corner]
if {[catch {read_spef $spef_file} message]} {
  fail "read_spef $spef_file: $message"
  finish
}
# The constraints are read again with the parasitics in, so that the port
# delays count from the register nearest the extracted mean
set ::clock_tree_built 1
read_sdc -mode func [dict get $mode_sdcs func]
set_propagated_clock [all_clocks]

# Spare cells, tie cells and unused macro outputs drive nets without
# parasitics on every layout, so the counts are only reported
sta::with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> bare] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "unreadable parasitic annotation report: [string trim $text]"
  finish
}
say "Parasitics from [file tail $spef_file]: $bare drivers without, $partial in part"

# ----------------------------------------------------------------------------
# Synchronizer and endpoint classes
# ----------------------------------------------------------------------------

# The first stage only feeds the second, so the assertion is timed from the
# later stages: stage2 alone on a two-stage synchronizer, stage2 and
# g_third.stage3 on three.
set stage_names {}
set sync_cells {}
foreach cell [get_cells u_core_reset.*stage*] {
  set name [get_full_name $cell]
  lappend stage_names $name
  if {![string match *stage1* $name]} {
    lappend sync_cells $cell
  }
}
say "Synchronizer flops found: [join $stage_names {, }]"
set sync_starts [get_pins -of_objects $sync_cells -filter "name == CLK"]
if {[llength $sync_starts] == 0} {
  fail "no clock pin of a later synchronizer stage under u_core_reset"
  finish
}
say "Timed from: [join [lmap pin $sync_starts {get_full_name $pin}] {, }]"

# Endpoint classes
set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set gates  [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]
set classes [list \
  "macro inputs" [get_pins -of_objects $macros -filter "direction == input && name != clk0 && name != clk1"] \
  "gate enables" [get_pins -of_objects $gates -filter "name == GATE"] \
  "output ports" [get_ports {fill_ready res_valid res_data[*]}]]
foreach {class endpoints} $classes {
  say [format "  %-13s %5d pins" $class [llength $endpoints]]
  if {[llength $endpoints] == 0} {
    fail "no pins in the class $class"
  }
}
if {$failures > 0} {
  finish
}

# ----------------------------------------------------------------------------
# Flops that take the reset at their data input
# ----------------------------------------------------------------------------

# Where the core flops take the reset through their data inputs, no path
# runs from the synchronizer to a macro pin or a port, and the assertion
# arrives there one edge later. Those flops are found with the clear arcs
# off, so that a flop behind a clear does not count, and their paths into
# each class are timed as a second start. A scan neighbour, reached at
# its scan input, is no such flop.
set sta_preset_clear_arcs_enabled 0
set other_pins [concat $clear_pins SCD SCE]
set reset_flops [dict create]
set net_worst ""
set net_end ""
foreach path [find_timing_paths -from $sync_starts -path_delay $delay -scenes $scene \
                -group_path_count $path_limit -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq "" || [get_property $pin name] in $other_pins || $cell in $sync_cells} {
    continue
  }
  if {[get_property $cell is_macro] || $cell in $gates} {
    continue
  }
  dict set reset_flops [get_full_name $cell] $cell
  set slack [get_property $path slack]
  if {![string is double -strict $slack]} {
    fail "reset input [get_full_name $pin]: unreadable slack '$slack'"
  } elseif {$net_worst eq "" || $slack < $net_worst} {
    set net_worst $slack
    set net_end [get_full_name $pin]
  }
}
set flop_starts [get_pins -of_objects [dict values $reset_flops] -filter "is_clock"]
say "Flops that take the reset at their data input: [dict size $reset_flops]"

# The synchronized reset's own paths, into those data inputs
if {$net_worst ne ""} {
  say [format "Reset net to their data inputs, %s %s: worst slack %.3f ns at %s" \
    $corner $check $net_worst $net_end]
  if {$net_worst < 0} {
    fail [format "reset net, %s %s: %.3f ns at %s" $corner $check $net_worst $net_end]
  }
  if {$overall eq "" || $net_worst < $overall} {
    set overall $net_worst
  }
}

# ----------------------------------------------------------------------------
# Paths into each class
# ----------------------------------------------------------------------------

# Clear arcs on: a path from a clock edge through a clear pin to a macro
# pin, a gate enable or a port is timed and counted
set sta_preset_clear_arcs_enabled 1
set starts [list synchronizer $sync_starts "reset flops" $flop_starts]
set failed_paths {}

say ""
say [format "%-13s %-13s %-6s %-6s %9s %9s %6s  %s" \
  class from corner check slack endpoints clears "worst endpoint"]

# Worst path to each endpoint of a class, from each start
foreach {class endpoints} $classes {
  set reached 0
  foreach {from start_pins} $starts {
    if {[llength $start_pins] == 0} {
      say [format "%-13s %-13s %-6s %-6s %9s %9s %6s  %s" $class $from $corner $check - 0 - "no start pins"]
      continue
    }
    set paths [find_timing_paths -from $start_pins -to $endpoints -path_delay $delay -scenes $scene \
                 -group_path_count $path_limit -endpoint_path_count 1 -unique_paths_to_endpoint]
    set ends [dict create]
    set negative 0
    set cleared 0
    set worst ""
    set worst_end ""
    foreach path $paths {
      set slack [get_property $path slack]
      set end [get_full_name [get_property $path endpoint]]
      if {![string is double -strict $slack] || abs($slack) > 1e6 || $end eq ""} {
        fail "$class from the $from: unreadable path result, slack '$slack' at '$end'"
        continue
      }
      dict set ends $end 1
      if {$slack < 0} {
        incr negative
      }
      foreach point [get_property $path points] {
        if {[get_property [get_property $point pin] name] in $clear_pins} {
          incr cleared
          break
        }
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_end $end
      }
      if {$overall eq "" || $slack < $overall} {
        set overall $slack
      }
    }
    set count [dict size $ends]
    incr reached $count
    if {$count == 0} {
      say [format "%-13s %-13s %-6s %-6s %9s %9d %6s  %s" $class $from $corner $check - 0 - "no path"]
      continue
    }
    say [format "%-13s %-13s %-6s %-6s %9.3f %9d %6d  %s" \
      $class $from $corner $check $worst $count $cleared $worst_end]
    if {$negative > 0} {
      fail [format "%s from the %s, %s %s: %d of %d endpoints below zero, worst %.3f ns at %s" \
        $class $from $corner $check $negative $count $worst $worst_end]
      lappend failed_paths $start_pins $worst_end
    }
  }
  if {$reached == 0} {
    fail "$class: no path from the synchronizer or the flops it resets"
  }
}

# ----------------------------------------------------------------------------
# Worst failing paths
# ----------------------------------------------------------------------------

set out [open $reset_reports/reset_paths_$corner.txt w]
foreach {start_pins end} $failed_paths {
  set end_pins [concat [get_pins -quiet $end] [get_ports -quiet $end]]
  sta::with_output_to_variable text {
    report_checks -from $start_pins -to $end_pins -path_delay $delay -scenes $scene \
      -format full_clock_expanded -fields {fanout cap slew} -digits 3 -no_line_splits
  }
  puts $out $text
}
close $out

finish
