# ============================================================================
# report_place.tcl : slack, region density and congestion after placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $place(threads)
open_stage $place_dir/5_place.odb
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing at the slow corner
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_checks -path_delay min -group_path_count 3
report_worst_slack -max
report_worst_slack -min
report_tns -max

# ----------------------------------------------------------------------------
# Density by region
# ----------------------------------------------------------------------------

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 0 || $h <= 0} {
    return 0.0
  }
  return [expr {double($w) * double($h)}]
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [box_list [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set south_y0 $core_y1
set south_y1 $core_y0
set north_y0 $core_y1
set north_y1 $core_y0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  lassign [box_list [$inst getBBox]] x0 y0 x1 y1
  if {[$master getName] eq $ref_master} {
    if {$y0 < ($core_y0 + $core_y1) / 2} {
      set south_y0 [expr {min($south_y0, $y0)}]
      set south_y1 [expr {max($south_y1, $y1)}]
    } else {
      set north_y0 [expr {min($north_y0, $y0)}]
      set north_y1 [expr {max($north_y1, $y1)}]
    }
  } elseif {[string match *u_imem* [$inst getName]]} {
    set imem_x1 $x1
  } elseif {[string match *u_dmem* [$inst getName]]} {
    set dmem_x0 $x0
  }
}

set regions [list \
  south    [list $core_x0 $core_y0  $core_x1 $south_y0] \
  north    [list $core_x0 $north_y1 $core_x1 $core_y1] \
  west     [list $core_x0 $south_y0 $imem_x1 $north_y1] \
  datapath [list $imem_x1 $south_y0 $dmem_x0 $north_y1] \
  east     [list $dmem_x0 $south_y0 $core_x1 $north_y1]]

# Free area is the rows' area in the region, less hard blockages.
foreach {name rect} $regions {
  set free($name) 0.0
  set used($name) 0.0
  set taps($name) 0.0
}
foreach row [$block getRows] {
  set box [box_list [$row getBBox]]
  foreach {name rect} $regions {
    set free($name) [expr {$free($name) + [overlap $box $rect]}]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [box_list [$blockage getBBox]]
  foreach {name rect} $regions {
    set free($name) [expr {$free($name) - [overlap $box $rect]}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [box_list [$inst getBBox]]
  foreach {name rect} $regions {
    set area [overlap $box $rect]
    if {$area > 0} {
      set used($name) [expr {$used($name) + $area}]
      if {[$master getType] eq "CORE_WELLTAP"} {
        set taps($name) [expr {$taps($name) + $area}]
      }
    }
  }
}

set um2 [expr {double($dbu) * $dbu}]
puts ""
puts "Region      x0       y0       x1       y1      free um2    cells um2   taps um2  density"
foreach {name rect} $regions {
  lassign $rect x0 y0 x1 y1
  set density [expr {$free($name) > 0 ? 100.0 * $used($name) / $free($name) : 0.0}]
  puts [format "%-9s %7.1f  %7.1f  %7.1f  %7.1f  %11.0f  %11.0f  %9.0f  %6.1f%%" $name \
    [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
    [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
    [expr {$free($name) / $um2}] [expr {$used($name) / $um2}] [expr {$taps($name) / $um2}] $density]
}
puts ""

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------

file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -allow_congestion -verbose
