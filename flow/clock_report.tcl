# ============================================================================
# clock_report.tcl : clk tree structure, insertion and trunk positions
# ============================================================================

# Each session of the report runs this script, with ME_CLOCK_STEP set to
# corner, plan or report. The report session reads the files that the
# corner and plan sessions leave in ME_CLOCK_DIR. ME_CLOCK_DEF names a DEF
# to read in place of final.odb.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

# Limits of the check: mean register insertion at ss in ns, buffers and
# inverters of the clk network, and how far in um a trunk or tap cell may
# stand from its planned lower-left corner
set clock_check(mean_ss)   3.5
set clock_check(buffers)   1000
set clock_check(tolerance) 0.01

set step     $::env(ME_CLOCK_STEP)
set work_dir $::env(ME_CLOCK_DIR)
set layout_def ""
if {[info exists ::env(ME_CLOCK_DEF)]} {
  set layout_def $::env(ME_CLOCK_DEF)
}
set clock_corners {ss {ss_100C_1v60 slow} ff {ff_n40C_1v95 fast}}

proc stop {message} {
  puts "FAIL: $message"
  exit 1
}

proc need_file {path} {
  if {![file readable $path]} {
    stop "$path is missing"
  }
}

proc read_layout {} {
  global layout_def final_dir
  if {$layout_def ne ""} {
    need_file $layout_def
    read_physical
    read_def $layout_def
  } else {
    need_file $final_dir/final.odb
    read_db $final_dir/final.odb
  }
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

proc network_kind {name master} {
  if {[is_clock_gate_master $master]} {
    return gate
  }
  switch -glob -- $name {
    *_trim_*    { return trim }
    clk_trunk_* { return trunk }
    clk_tap_*   { return tap }
    clk_dist_*  { return distribution }
    clk_match_* { return matched }
    clk_spare_* { return spare }
  }
  return leaf
}

# Inputs and outputs of a master, by signal pins
proc master_pins {master} {
  global master_pin_cache
  set name [$master getName]
  if {![info exists master_pin_cache($name)]} {
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      switch [$mterm getIoType] {
        INPUT  { incr inputs }
        OUTPUT { incr outputs }
      }
    }
    set master_pin_cache($name) [list $inputs $outputs]
  }
  return $master_pin_cache($name)
}

# Walk from a clock port through buffers, inverters and clock gates. Each
# cell gets its kind and stage, counted from the port; each sink pin (a
# register, a macro clock pin or a gate clock pin) gets its stage, the
# clk_tap_* cell above it and whether a gate stands between that tap and
# it. Antenna diodes are passed over. Anything else on the network is a
# stray, which the report cannot place.
proc clock_walk {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return ""
  }
  set cells {}
  set sinks {}
  set strays {}
  set nets {}
  set seen {}
  set queue [list [list [$bterm getNet] 0 none 0]]
  while {[llength $queue]} {
    set next {}
    foreach entry $queue {
      lassign $entry net level tap gated
      lappend nets $net
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        set name   [$inst getName]
        set pin    "$name/[[$iterm getMTerm] getName]"
        set clock_pin [expr {[[$iterm getMTerm] getSigType] eq "CLOCK"}]
        if {[$master getType] eq "CORE_ANTENNACELL"} continue
        if {[dict exists $seen $pin]} continue
        dict set seen $pin 1

        if {[$master isBlock]} {
          if {$clock_pin} {
            lappend sinks [list $iterm macro $level $tap $gated]
          } else {
            lappend strays $pin
          }
          continue
        }
        set gate [is_clock_gate_master [$master getName]]
        if {[$master isSequential] && !$gate} {
          if {$clock_pin} {
            lappend sinks [list $iterm register $level $tap $gated]
          } else {
            lappend strays $pin
          }
          continue
        }
        lassign [master_pins $master] inputs outputs
        if {$gate && $clock_pin} {
          lappend sinks [list $iterm gate $level $tap $gated]
        } elseif {$gate || $inputs != 1 || $outputs != 1} {
          lappend strays $pin
          continue
        }

        set kind [network_kind $name [$master getName]]
        dict set cells $name [list $kind [expr {$level + 1}] [$master getName]]
        set below_tap [expr {$kind eq "tap" ? $name : $tap}]
        set below_gated [expr {$kind eq "tap" ? 0 : ($gated || $kind eq "gate")}]
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend next [list [$other getNet] [expr {$level + 1}] $below_tap $below_gated]
          }
        }
      }
    }
    set queue $next
  }
  return [dict create cells $cells sinks $sinks strays $strays nets $nets]
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# ----------------------------------------------------------------------------
# Session: insertion at one corner
# ----------------------------------------------------------------------------

# The integration notes' measure: the corner's libraries alone, propagated
# clocks on an ideal edge, no derates and the corner's extracted wires. A
# pin's insertion is the midpoint of its early and late rise arrivals.
if {$step eq "corner"} {
  set corner $::env(ME_CLOCK_CORNER)
  lassign [dict get $clock_corners $corner] library extraction
  set spef $final_dir/final_$extraction.spef
  need_file $spef
  read_layout
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$library.lib
  foreach master $sram_masters {
    read_liberty [sram_lib_copy $master]
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  unset_timing_derate
  read_spef $spef

  set walk [clock_walk clk]
  if {$walk eq ""} {
    stop "no clk port in the layout"
  }
  set handle [open $work_dir/clock_$corner.txt w]
  puts $handle [list corner $corner $library [file normalize $spef]]
  foreach sink [dict get $walk sinks] {
    set iterm [lindex $sink 0]
    set pin [sta::db_to_sta_pin $iterm]
    puts $handle [list [sink_name $iterm] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
  # Input and output of each trunk, tap and distribution cell, for the
  # stage table
  dict for {name cell} [dict get $walk cells] {
    if {[lindex $cell 0] ni {trunk tap distribution}} continue
    foreach port {A X} {
      set pin [get_pins $name/$port]
      puts $handle [list $name/$port [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
  puts $handle end
  close $handle
  puts "Clock insertion at $corner: [llength [dict get $walk sinks]] sinks written"
  exit
}

# ----------------------------------------------------------------------------
# Session: trunk plan
# ----------------------------------------------------------------------------

# The plan from the clock stage's input database, as the stage made it
if {$step eq "plan"} {
  need_file $place_dir/5_place.odb
  read_db $place_dir/5_place.odb
  source $flow_dir/clock_plan.tcl
  lassign [clock_plan $cts(trunk_buffer) $cts(tap_buffer) $cts(macro_tap_buffer) \
             $cts(pair_distance) $cts(trunk_margin)] placed taps plan
  set handle [open $work_dir/clock_plan.txt w]
  foreach cell $placed {
    lassign $cell name master left bottom
    puts $handle [list $name $master $left $bottom]
  }
  puts $handle end
  close $handle
  puts "Clock plan: [llength $placed] cells written"
  exit
}

if {$step ne "report"} {
  stop "unknown step $step"
}

# ----------------------------------------------------------------------------
# Session: report
# ----------------------------------------------------------------------------

set check [expr {[info exists ::env(ME_CLOCK_CHECK)] && $::env(ME_CLOCK_CHECK)}]
set base  [expr {[info exists ::env(ME_CLOCK_BASE)] && $::env(ME_CLOCK_BASE)}]
set failures {}
set unjudged 0

proc fail {message {judged 1}} {
  global failures unjudged
  lappend failures "FAIL: $message"
  if {!$judged} {
    incr unjudged
  }
}

read_layout
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [sram_lib_copy $master]
}
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layout_name [expr {$layout_def ne "" ? $layout_def : "$final_dir/final.odb"}]

set walks {}
foreach port {clk rclk} {
  set walk [clock_walk $port]
  if {$walk eq ""} {
    stop "no $port port in $layout_name"
  }
  dict set walks $port $walk
  foreach stray [dict get $walk strays] {
    fail "$port reaches $stray, which is no buffer, inverter, gate or clock pin" 0
  }
}
set walk [dict get $walks clk]

puts ""
puts "Clock tree of clk in $build_dir"
puts "Layout $layout_name"

# Sinks
puts ""
puts "Clock sinks"
puts [format "%-6s %10s %11s %10s" clock registers macro_pins gate_pins]
foreach port {clk rclk} {
  set counts {register 0 macro 0 gate 0}
  foreach sink [dict get $walks $port sinks] {
    dict incr counts [lindex $sink 1]
  }
  puts [format "%-6s %10d %11d %10d" $port {*}[dict values $counts]]
  if {[dict get $counts register] == 0} {
    fail "$port reaches no register" 0
  }
}

# Cells by kind
set kinds {trunk 0 tap 0 distribution 0 matched 0 trim 0 spare 0 leaf 0 gate 0}
dict for {name cell} [dict get $walk cells] {
  dict incr kinds [lindex $cell 0]
}
set buffers [expr {[tcl::mathop::+ {*}[dict values $kinds]] - [dict get $kinds gate]}]
set levels 0
foreach sink [dict get $walk sinks] {
  if {[lindex $sink 1] eq "register"} {
    set levels [expr {max($levels, [lindex $sink 2])}]
  }
}
puts ""
puts "Cells of the clk network"
puts [format "%-22s %6s" kind cells]
dict for {kind count} $kinds {
  puts [format "%-22s %6d" $kind $count]
}
puts [format "%-22s %6d" "buffers and inverters" $buffers]
puts [format "%-22s %6d" "levels" $levels]
if {$buffers > $clock_check(buffers)} {
  fail "clk network has $buffers buffers and inverters, over the limit of $clock_check(buffers)"
}

# Wire
set length 0
set unrouted 0
foreach net [dict get $walk nets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
    continue
  }
  incr length [$wire getLength]
}
puts ""
puts "Clock wire of clk, routed centre-line length of the port net and of the nets driven by its cells, vias left out"
puts [format "%.1f um on %d nets, %d of them without routed wire" \
  [expr {$length / double($dbu)}] [llength [dict get $walk nets]] $unrouted]
if {$length == 0} {
  fail "clock wire not judged, the clk network of $layout_name has no routed wire" 0
}

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------

proc read_corner {corner} {
  global work_dir
  set path $work_dir/clock_$corner.txt
  if {![file readable $path]} {
    fail "$corner insertion not judged, $path is missing" 0
    return ""
  }
  set handle [open $path r]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  if {[lindex $lines end] ne "end"} {
    fail "$corner insertion not judged, its session did not finish ($path)" 0
    return ""
  }
  if {[catch {lrange [lindex $lines 0] 0 1} head] || $head ne [list corner $corner]} {
    fail "$corner insertion not judged, $path holds no $corner arrivals" 0
    return ""
  }
  set arrivals {}
  foreach line [lrange $lines 1 end-1] {
    if {[catch {llength $line} count] || $count != 3} {
      fail "$corner insertion not judged, unparsable line in $path: $line" 0
      return ""
    }
    dict set arrivals [lindex $line 0] [lrange $line 1 2]
  }
  return $arrivals
}

proc stats {values} {
  if {![llength $values]} {
    return {0 - - -}
  }
  set low  [tcl::mathfunc::min {*}[lmap value $values {lindex $value 0}]]
  set high [tcl::mathfunc::max {*}[lmap value $values {lindex $value 2}]]
  set mean [expr {[tcl::mathop::+ {*}[lmap value $values {lindex $value 1}]] / [llength $values]}]
  return [list [llength $values] [format %.3f $low] [format %.3f $mean] [format %.3f $high]]
}

set groups {}
set regions {}
set judged {}
set corner_arrivals {}
foreach corner [dict keys $clock_corners] {
  set arrivals [read_corner $corner]
  dict set corner_arrivals $corner $arrivals
  if {$arrivals eq ""} continue
  set missing 0
  foreach sink [dict get $walk sinks] {
    lassign $sink iterm kind level tap gated
    set name [sink_name $iterm]
    if {![dict exists $arrivals $name]} {
      incr missing
      continue
    }
    lassign [dict get $arrivals $name] early late
    if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
      incr missing
      continue
    }
    set value [list $early [expr {($early + $late) / 2.0}] $late]
    dict lappend groups "$corner $kind" $value
    if {$kind eq "register"} {
      dict lappend regions "$tap [expr {$gated ? "gated" : "free"}] $corner" [lindex $value 1]
    }
  }
  if {$missing} {
    fail "$corner insertion not judged at $missing clk sinks without an arrival" 0
  }
  dict set judged $corner 1
}

puts ""
puts "Insertion (ns): least early and greatest late rise arrival, mean of their midpoints"
puts [format "%-6s %-10s %6s %8s %8s %8s" corner sinks count min mean max]
foreach corner [dict keys $clock_corners] {
  foreach kind {register macro gate} label {registers "macro pins" "gate pins"} {
    if {[dict exists $groups "$corner $kind"]} {
      puts [format "%-6s %-10s %6s %8s %8s %8s" $corner $label {*}[stats [dict get $groups "$corner $kind"]]]
    } else {
      puts [format "%-6s %-10s %6s %8s %8s %8s" $corner $label 0 - - -]
    }
  }
}

if {[dict exists $judged ss]} {
  if {![dict exists $groups "ss register"]} {
    fail "ss insertion not judged, no register timed" 0
  } else {
    set values [lmap value [dict get $groups "ss register"] {lindex $value 1}]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    if {$mean > $clock_check(mean_ss)} {
      fail [format "mean register insertion at ss %.3f ns, over the limit of %s ns" $mean $clock_check(mean_ss)]
    }
  }
}

# Register means by the tap above them
set taps [lsort -unique [lmap key [dict keys $regions] {lindex $key 0}]]
puts ""
puts "Register insertion by region (ns)"
puts [format "%-44s %6s %8s %8s %6s %8s %8s" region free ss_mean ff_mean gated ss_mean ff_mean]
proc region_cells {regions key} {
  if {![dict exists $regions $key]} {
    return {0 -}
  }
  set values [dict get $regions $key]
  list [llength $values] [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}
foreach tap $taps {
  lassign [region_cells $regions "$tap free ss"] free_count free_ss
  lassign [region_cells $regions "$tap free ff"] free_ff_count free_ff
  lassign [region_cells $regions "$tap gated ss"] gated_count gated_ss
  lassign [region_cells $regions "$tap gated ff"] gated_ff_count gated_ff
  puts [format "%-44s %6d %8s %8s %6d %8s %8s" $tap \
    [expr {max($free_count, $free_ff_count)}] $free_ss $free_ff [expr {max($gated_count, $gated_ff_count)}] $gated_ss $gated_ff]
}

# Stages of the trunk, taps and distribution: arrival at the cell's input
# and its delay, midpoints of early and late, at both corners
set stages {}
dict for {name cell} [dict get $walk cells] {
  if {[lindex $cell 0] in {trunk tap distribution}} {
    lappend stages [list $name {*}$cell]
  }
}
puts ""
puts "Trunk, tap and distribution stages (ns): arrival at the input and cell delay, midpoints"
puts [format "%-44s %-12s %5s %8s %8s %8s %8s" cell kind level ss_in ss_cell ff_in ff_cell]
foreach stage [lsort -integer -index 2 $stages] {
  lassign $stage name kind level
  set figures {}
  foreach corner [dict keys $clock_corners] {
    set arrivals [dict get $corner_arrivals $corner]
    set times {}
    foreach port {A X} {
      if {[dict exists $arrivals $name/$port]} {
        lassign [dict get $arrivals $name/$port] early late
        if {[string is double -strict $early] && [string is double -strict $late]} {
          lappend times [expr {($early + $late) / 2.0}]
        }
      }
    }
    if {[llength $times] != 2} {
      fail "stage $name not timed at $corner" 0
      lappend figures - -
    } else {
      lappend figures [format %.3f [lindex $times 0]] [format %.3f [expr {[lindex $times 1] - [lindex $times 0]}]]
    }
  }
  puts [format "%-44s %-12s %5d %8s %8s %8s %8s" [string range $name 0 43] $kind $level {*}$figures]
}

# ----------------------------------------------------------------------------
# Trunk and taps against the plan
# ----------------------------------------------------------------------------

if {$base} {
  set path $work_dir/clock_plan.txt
  set plan {}
  if {![file readable $path]} {
    fail "trunk positions not judged, $path is missing" 0
  } else {
    set handle [open $path r]
    set lines [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    if {[lindex $lines end] ne "end"} {
      fail "trunk positions not judged, the plan session did not finish ($path)" 0
    } else {
      foreach line [lrange $lines 0 end-1] {
        if {[catch {llength $line} count] || $count != 4 || ![string is double -strict [lindex $line 2]] \
              || ![string is double -strict [lindex $line 3]]} {
          fail "trunk positions not judged, unparsable line in $path: $line" 0
          set plan {}
          break
        }
        dict set plan [lindex $line 0] [lrange $line 1 3]
      }
      if {![dict size $plan]} {
        fail "trunk positions not judged, the plan in $path is empty" 0
      }
    }
  }

  if {[dict size $plan]} {
    puts ""
    puts "Trunk and tap cells against the plan (lower-left, um)"
    puts [format "%-64s %-28s %9s %9s %9s %9s  %s" cell master plan_x plan_y x y state]
    dict for {name entry} $plan {
      lassign $entry master plan_x plan_y
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        puts [format "%-64s %-28s %9.3f %9.3f %9s %9s  %s" $name [regsub {^sky130_fd_sc_hd__} $master ""] \
          $plan_x $plan_y - - missing]
        fail "$name missing, planned $master at ([format %.3f $plan_x], [format %.3f $plan_y])"
        continue
      }
      set box [$inst getBBox]
      set x [expr {[$box xMin] / double($dbu)}]
      set y [expr {[$box yMin] / double($dbu)}]
      set actual [[$inst getMaster] getName]
      set distance [expr {max(abs($x - $plan_x), abs($y - $plan_y))}]
      set state ok
      if {$actual ne $master} {
        set state "master $actual"
        fail "$name is $actual, planned $master"
      }
      if {$distance > $clock_check(tolerance) + 1e-6} {
        set state moved
        fail [format "%s at (%.3f, %.3f), %.3f um from its planned (%.3f, %.3f)" $name $x $y \
          [expr {hypot($x - $plan_x, $y - $plan_y)}] $plan_x $plan_y]
      }
      puts [format "%-64s %-28s %9.3f %9.3f %9.3f %9.3f  %s" $name [regsub {^sky130_fd_sc_hd__} $master ""] \
        $plan_x $plan_y $x $y $state]
    }
    # Trunk and tap cells that the plan does not hold
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {[string match *_trim_* $name] || ![string match clk_trunk_* $name] && ![string match clk_tap_* $name]} continue
      if {![dict exists $plan $name]} {
        fail "$name is not in the plan"
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts ""
foreach line $failures {
  puts $line
}
if {[llength $failures]} {
  puts "Clock tree check: [llength $failures] failures, $unjudged of them not judged"
  if {$check || $unjudged} {
    exit 1
  }
} else {
  puts "Clock tree check: within the limits"
}
