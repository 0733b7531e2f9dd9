# ============================================================================
# skew_report.tcl : insertion delay and port register skew
# ============================================================================

# Runs on the design in the session when port_skew_loaded is set, or reads
# a stage: final/final.odb with its extracted parasitics, or the database
# that ME_SKEW_ODB names, on wires estimated from placement or, with
# ME_SKEW_WIRES=global_routing, from its global routes. Both corners share
# one session: with no generated clock in the design, each scene's arrivals
# equal those of a session that holds its corner alone.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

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
  } elseif {[info exists ::env(ME_SKEW_WIRES)] && $::env(ME_SKEW_WIRES) eq "global_routing"} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# A clock gate whose enable comes from a port is no register. Its clock pin
# stands ahead of the flops it drives, and its enable is timed by the gating
# check, so it is listed apart.
lassign [port_register_pins $skew(ports)] port_pins gate_pins
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] == 1 && [get_property $pin is_clock]} {
      lappend macro_clock_pins $pin
    }
  }
}
set macro_found [dict create]
if {![llength $macro_clock_pins]} {
  error "skew_report: no macro clock pins found"
}

# Free or gated: a port register is gated when a clock gate stands on the
# way from its clock pin up through the clock buffers and delay cells
proc behind_gate {pin} {
  set block [ord::get_db_block]
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL"} {
    return ""
  }
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {[is_clock_gate_master [$master getName]]} {
      return 1
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}
set port_class {}
dict for {label pin} $port_pins {
  dict set port_class $label [behind_gate $pin]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
set found {}
set over {}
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
      set arrival [clock_pin_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      set sum [expr {$sum + $arrival}]
      incr count
      set low  [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    if {$count == 0} {
      lappend over "FAIL: $scene $name reaches no register"
      dict set found $scene $name 0
      incr failures
      continue
    }
    set mean [expr {$sum / $count}]

    # Port registers against that mean
    set worst 0.0
    set worst_pin ""
    set worst_limit $skew(limit_pct)
    set members 0
    set class_worst {free {0 0.0 {}} gated {0 0.0 {}} unknown {0 0.0 {}}}
    dict for {label pin} $port_pins {
      set arrival [clock_pin_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      incr members
      set class [dict get {0 free 1 gated {} unknown} [dict get $port_class $label]]
      lassign [dict get $class_worst $class] class_count class_ps class_pin
      set offset_ps [expr {($arrival - $mean) * 1000.0}]
      if {abs($offset_ps) >= abs($class_ps) || $class_count == 0} {
        set class_ps $offset_ps
        set class_pin $label
      }
      dict set class_worst $class [list [incr class_count] $class_ps $class_pin]
      set limit [expr {[is_macro_pin $pin] ? $skew(macro_limit_pct) : $skew(limit_pct)}]
      set share [expr {abs($arrival - $mean) / $period * 100.0}]
      if {$share / $limit > $worst / $worst_limit} {
        set worst $share
        set worst_limit $limit
        set worst_pin $label
      }
    }
    if {$members == 0} {
      lappend over "FAIL: $scene $name reaches no port register"
      dict set found $scene $name 0
      incr failures
      continue
    }
    dict set found $scene $name 1
    dict for {class entry} $class_worst {
      lassign $entry class_count class_ps class_pin
      if {$class_count == 0} continue
      lappend class_lines [format "%-11s %-5s %-7s %6d %8.1f %7.2f  %s" $scene $name $class $class_count \
        $class_ps [expr {abs($class_ps) / 10.0 / $period}] $class_pin]
    }
    set skew_ps [expr {$worst * $period * 10.0}]
    puts [format "%-11s %-5s %8.2f %8.3f %8.3f %8.3f %6d %8.1f %7.2f %7.2f  %s" \
      $scene $name $period $low $mean $high $members $skew_ps $worst $worst_limit $worst_pin]
    if {$worst > $worst_limit} {
      lappend over [format "FAIL: %s %s port register skew %.1f ps (%.2f%%) over the limit of %.2f%%, at %s" \
        $scene $name $skew_ps $worst $worst_limit $worst_pin]
      incr failures
    }

    # Gates on port paths, against the same mean
    dict for {label pin} $gate_pins {
      set arrival [clock_pin_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      lappend gate_lines [format "%-11s %-5s %8.3f %8.1f  %s" $scene $name $arrival \
        [expr {($arrival - $mean) * 1000.0}] $label]
    }

    # Macro clock pins against the same mean
    foreach pin $macro_clock_pins {
      set label [get_full_name $pin]
      set arrival [clock_pin_arrival $pin $name $scene]
      if {$arrival eq ""} continue
      dict incr macro_found $scene
      set offset_ps [expr {($arrival - $mean) * 1000.0}]
      set share [expr {abs($offset_ps) / 10.0 / $period}]
      lappend macro_lines [format "%-11s %-5s %8.3f %8.1f %7.2f  %s" $scene $name $arrival $offset_ps $share $label]
      if {$share > $skew(macro_limit_pct)} {
        lappend over [format "FAIL: %s %s macro clock pin %s %.1f ps (%.2f%%) from the register mean, over the limit of %.2f%%" \
          $scene $name $label $offset_ps $share $skew(macro_limit_pct)]
        incr failures
      }
    }
  }
}

# The same worst offsets from the register mean, free and gated port
# registers apart (design review CK-1); the limit applies to both alike
if {[info exists class_lines]} {
  puts ""
  puts "Port registers by class, worst offset from the register mean"
  puts [format "%-11s %-5s %-7s %6s %8s %7s  %s" scene clock class ports skew_ps skew_% worst]
  foreach line $class_lines {
    puts $line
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

if {[info exists macro_lines]} {
  puts ""
  puts "Macro clock pins, offset from the register mean"
  puts [format "%-11s %-5s %8s %8s %7s  %s" scene clock clock_ns from_mean_ps skew_% pin]
  foreach line $macro_lines {
    puts $line
  }
}

set_mode func

# Every scene must have judged the macro clock pins
foreach scene $skew(scenes) {
  if {![dict exists $macro_found $scene] || [dict get $macro_found $scene] != [llength $macro_clock_pins]} {
    lappend over "FAIL: $scene judged [expr {[dict exists $macro_found $scene] ? [dict get $macro_found $scene] : 0}]\
      of [llength $macro_clock_pins] macro clock pins"
    incr failures
  }
}

# Every scene and clock must have been judged
foreach scene $skew(scenes) {
  foreach name $skew(clocks) {
    if {![dict exists $found $scene $name]} {
      lappend over "FAIL: $scene $name not judged, the scene or the clock is missing"
      incr failures
    }
  }
}

if {$failures > 0} {
  puts ""
  foreach line $over {
    puts $line
  }
  puts "Port register skew: $failures failures"
  if {![info exists port_skew_loaded]} {
    exit 1
  }
} else {
  puts "Port register skew: within the limits"
}
