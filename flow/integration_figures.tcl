# ============================================================================
# integration_figures.tcl : pin, supply and clock figures for integration
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set handoff_dir $::env(ME_HANDOFF)
set work_dir    $handoff_dir/work
set corners     {ss_100C_1v60 ff_n40C_1v95}

read_physical
read_def $final_dir/final.def
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Clock arrivals at one corner
# ----------------------------------------------------------------------------

# Arrivals from each clock pin with an ideal edge and without derates, on
# the extracted wires of the corner
if {[info exists ::env(ME_CORNER)]} {
  set corner $::env(ME_CORNER)
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty [sram_lib_copy $master]
  }
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  unset_timing_derate
  read_spef $handoff_dir/${design_top}_$corner.spef

  set handle [open $work_dir/clocks_$corner.txt w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set macro_pins {}
    foreach pin [all_registers -clock $name -clock_pins] {
      if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macro_pins $pin
      }
    }
    foreach {kind pins} [list flops [all_registers -rise_clock $name -edge_triggered -clock_pins] \
                              macros $macro_pins] {
      set count 0
      set sum   0.0
      set low   1e9
      set high  -1e9
      foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late] || $late > 1e9} {
          continue
        }
        incr count
        set sum  [expr {$sum + ($early + $late) / 2.0}]
        set low  [expr {min($low, $early)}]
        set high [expr {max($high, $late)}]
      }
      if {$count > 0} {
        puts $handle [format "%s %s %d %.3f %.3f %.3f" $name $kind $count $low [expr {$sum / $count}] $high]
      }
    }
  }
  close $handle
  exit
}

# ----------------------------------------------------------------------------
# Pins by edge and layer
# ----------------------------------------------------------------------------

proc edge_of {box} {
  global die
  set distance [dict create west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
}

# Bits of each port on each edge: direction, layer and the position of the
# bit along the edge
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set port [regsub {\[\d+\]$} [$bterm getName] ""]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge in {west east}} {
        set position [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      } else {
        set position [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
      dict lappend ports [list $port $edge] [list [$bterm getIoType] $edge [[$box getTechLayer] getName] $position]
    }
  }
}

set edge_order {west 0 south 1 east 2 north 3}
set rows {}
dict for {key bits} $ports {
  set port [lindex $key 0]
  set positions [lmap bit $bits {lindex $bit 3}]
  set edges  [lsort -unique [lmap bit $bits {lindex $bit 1}]]
  set layers [lsort -unique [lmap bit $bits {lindex $bit 2}]]
  set low    [tcl::mathfunc::min {*}$positions]
  set high   [tcl::mathfunc::max {*}$positions]
  set span   [expr {$low == $high ? [format %.1f $low] : [format "%.1f to %.1f" $low $high]}]
  lappend rows [list [dict get $edge_order [lindex $edges 0]] $low $port [llength $bits] \
    [string tolower [lindex $bits 0 0]] [join $edges ", "] [join $layers ", "] $span]
}
set rows [lsort -integer -index 0 [lsort -real -index 1 $rows]]

# ----------------------------------------------------------------------------
# Supply straps at the die edge
# ----------------------------------------------------------------------------

# A met5 strap ends on the west or east edge, a met4 strap on the south or
# north edge.
set supply_rows {}
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  set ends {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "met5" && [$box getDX] > [$box getDY]} {
        if {[$box xMin] == [$die xMin]} { dict lappend ends "west met5" [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
        if {[$box xMax] == [$die xMax]} { dict lappend ends "east met5" [um [expr {([$box yMin] + [$box yMax]) / 2}]] }
      } elseif {$layer eq "met4" && [$box getDY] > [$box getDX]} {
        if {[$box yMin] == [$die yMin]} { dict lappend ends "south met4" [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
        if {[$box yMax] == [$die yMax]} { dict lappend ends "north met4" [um [expr {([$box xMin] + [$box xMax]) / 2}]] }
      }
    }
  }
  foreach key {"west met5" "south met4" "east met5" "north met4"} {
    if {![dict exists $ends $key]} {
      continue
    }
    set positions [lsort -real -unique [dict get $ends $key]]
    lappend supply_rows [list $net_name {*}$key [llength $positions] \
      [format "%.1f to %.1f" [lindex $positions 0] [lindex $positions end]]]
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

proc table {headers rows} {
  set widths [lmap header $headers {string length $header}]
  foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
  }
  set rule [join [lmap width $widths {string repeat "=" $width}] "  "]
  set lines [list $rule [string trimright [join [lmap width $widths header $headers {format "%-*s" $width $header}] "  "]] $rule]
  foreach row $rows {
    lappend lines [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
  }
  lappend lines $rule
  return [join $lines "\n"]
}

set out [open $handoff_dir/figures.rst w]
puts $out [format "Layout %s, die %.2f x %.2f um" [file tail $build_dir] [um [$die dx]] [um [$die dy]]]
puts $out ""
puts $out [table {Port Bits Direction Edge Layer "Position (um)"} [lmap row $rows {lrange $row 2 end}]]
puts $out ""
puts $out [table {Net Edge Layer Straps "Position (um)"} $supply_rows]
puts $out ""

set clock_rows {}
foreach corner $corners {
  set handle [open $work_dir/clocks_$corner.txt r]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line clock kind count low mean high
    set kind [expr {$kind eq "flops" ? "flip-flops" : "SRAM clock pins"}]
    lappend clock_rows [list $clock $corner $kind $count $low $mean $high]
  }
  close $handle
}
puts $out [table {Clock Corner Sinks Count "Min (ns)" "Mean (ns)" "Max (ns)"} $clock_rows]
close $out

set handle [open $handoff_dir/figures.rst r]
puts [read $handle]
close $handle
