# ============================================================================
# power_sources.tcl : supply feed points at the die edge
# ============================================================================

# Prints a [power] sources entry for each supply net: both ends of every met5
# strap and the die-edge end of every met4 strap. A strap that stops at the
# keep-out has no feed point there.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

if {[info exists ::env(ME_POWER_DB)]} {
  read_db $::env(ME_POWER_DB)
} else {
  read_db $floorplan_dir/2_power_grid.odb
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

set lines {}
foreach net_name [list $pdn(power_net) $pdn(ground_net)] {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      if {$layer eq "met5" && $x1 - $x0 > $y1 - $y0} {
        set y [expr {($y0 + $y1) / 2}]
        set inset [expr {($y1 - $y0) / 2}]
        if {$x0 == [$die xMin]} {
          lappend points [list met5 [um [expr {$x0 + $inset}]] [um $y]]
        }
        if {$x1 == [$die xMax]} {
          lappend points [list met5 [um [expr {$x1 - $inset}]] [um $y]]
        }
      } elseif {$layer eq "met4" && $y1 - $y0 > $x1 - $x0} {
        set x [expr {($x0 + $x1) / 2}]
        set inset [expr {($x1 - $x0) / 2}]
        if {$y0 == [$die yMin]} {
          lappend points [list met4 [um $x] [um [expr {$y0 + $inset}]]]
        }
        if {$y1 == [$die yMax]} {
          lappend points [list met4 [um $x] [um [expr {$y1 - $inset}]]]
        }
      }
    }
  }
  set entries {}
  foreach point [lsort -unique $points] {
    lassign $point layer x y
    lappend entries "\[\"$layer\", $x, $y\]"
  }
  puts "Feed points on $net_name: [llength $entries]"
  lappend lines "sources.$net_name = \["
  foreach entry $entries {
    lappend lines "  $entry,"
  }
  lappend lines "\]"
}

file mkdir $report_dir
set out [open $report_dir/power_sources.toml w]
puts $out [join $lines "\n"]
close $out
puts [join $lines "\n"]
