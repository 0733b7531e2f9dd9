# ============================================================================
# skew_report.tcl : insertion delay and port register skew
# ============================================================================

# Runs on the design in the session when port_skew_loaded is set, or reads
# a stage: final/final.odb with its extracted parasitics, or the database
# that ME_SKEW_ODB names, on estimated wires.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

# Ports whose delays count from the mean clock arrival
set skew(ports) {fill_* res_* reg_* scan_in* scan_out*}

if {[info exists ::env(ME_SKEW_LIMIT_PCT)]} {
  set skew(limit_pct)       $::env(ME_SKEW_LIMIT_PCT)
  set skew(macro_limit_pct) $::env(ME_SKEW_LIMIT_PCT)
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {![info exists port_skew_loaded]} {
  set stage_odb $final_dir/final.odb
  if {[info exists ::env(ME_SKEW_ODB)]} {
    set stage_odb $::env(ME_SKEW_ODB)
  }
  set_thread_count $route(threads)
  open_routing_stage $stage_odb
  read_built_constraints
  set_propagated_clock [all_clocks]
  if {$stage_odb eq "$final_dir/final.odb"} {
    foreach {corner rules} $rc_rules {
      foreach {mode sdc} $mode_sdcs {
        read_spef -corner ${mode}_$corner $final_dir/final_$corner.spef
      }
    }
  } else {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Clock arrival at a pin in a scene, midway between early and late, or an
# empty string where the clock does not reach it
proc clock_arrival {pin clock scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach edge {r f} {
    set head "($clock ^) $edge "
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[string first $head $line] != 0} continue
      lassign [split [lindex [string range $line [string length $head] end] 0] :] early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return ""
}

proc is_macro_pin {pin} {
  return [get_property [get_cells -of_objects $pin] is_macro]
}

proc is_clock_gate {cell} {
  global place
  set master [get_property $cell ref_name]
  foreach pattern $place(clock_gate_cells) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Clock pins of the registers and macros that ports reach or are reached from
set inputs   [get_ports -filter "direction == input" $skew(ports)]
set outputs  [get_ports -filter "direction == output" $skew(ports)]
# A clock gate whose enable comes from a port is no register. Its clock pin
# stands ahead of the flops it drives, and its enable is timed by the gating
# check, so it is listed apart.
set port_pins {}
set gate_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  if {[sta::Pin_is_top_level_port $pin]} continue
  set cell [get_cells -of_objects $pin]
  foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
    if {[is_clock_gate $cell]} {
      dict set gate_pins [get_full_name $clock_pin] $clock_pin
    } else {
      dict set port_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only] {
  if {[sta::Pin_is_top_level_port $pin]} continue
  dict set port_pins [get_full_name $pin] $pin
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
puts [format "%-11s %-5s %8s %8s %8s %8s %6s %8s %7s %7s  %s" \
  scene clock period min_ns mean_ns max_ns ports skew_ps skew_% limit_% worst]
foreach scene_object [sta::scenes] {
  set scene [$scene_object name]
  set_mode [sta::scene_mode_name $scene_object]
  foreach clock [all_clocks] {
    set name   [get_name $clock]
    set period [get_property $clock period]

    # Mean over the clock's flops, as the port budgets take it
    set sum 0.0
    set count 0
    set low  1e9
    set high -1e9
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
      if {[is_macro_pin $pin]} continue
      set arrival [clock_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {$count == 0} continue
    set mean [expr {$sum / $count}]

    # Port registers against that mean
    set worst 0.0
    set worst_pin ""
    set worst_limit $skew(limit_pct)
    set members 0
    dict for {label pin} $port_pins {
      set arrival [clock_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      incr members
      set limit [expr {[is_macro_pin $pin] ? $skew(macro_limit_pct) : $skew(limit_pct)}]
      set share [expr {abs($arrival - $mean) / $period * 100.0}]
      if {$share / $limit > $worst / $worst_limit} {
        set worst $share
        set worst_limit $limit
        set worst_pin $label
      }
    }
    set skew_ps [expr {$worst * $period * 10.0}]
    set verdict ""
    if {$worst > $worst_limit} {
      set verdict "  FAIL"
      incr failures
    }
    puts [format "%-11s %-5s %8.2f %8.3f %8.3f %8.3f %6d %8.1f %7.2f %7.2f  %s%s" \
      $scene $name $period $low $mean $high $members $skew_ps $worst $worst_limit $worst_pin $verdict]

    # Gates on port paths, against the same mean
    dict for {label pin} $gate_pins {
      set arrival [clock_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      lappend gate_lines [format "%-11s %-5s %8.3f %8.1f  %s" $scene $name $arrival \
        [expr {($arrival - $mean) * 1000.0}] $label]
    }
  }
}

if {[info exists gate_lines]} {
  puts ""
  puts "Clock gates with enables from ports, timed by the gating check"
  puts [format "%-11s %-5s %8s %8s  %s" scene clock clock_ns from_mean_ps gate]
  foreach line $gate_lines {
    puts $line
  }
}

set_mode func

if {$failures > 0} {
  puts "Port register skew: $failures clock and scene pairs over the limit"
  if {![info exists port_skew_loaded]} {
    exit 1
  }
} else {
  puts "Port register skew: within the limits"
}
