# ============================================================================
# report_place.tcl : slack, region density and congestion after placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Stage to report, 5_place unless ME_STAGE names another in the place folder
set stage 5_place
if {[info exists ::env(ME_STAGE)]} {
  set stage $::env(ME_STAGE)
}

set_thread_count $place(threads)
open_stage $place_dir/$stage.odb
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

# Free area is the region inside the core, less macros and hard blockages.
# Regions come from the floorplan run, in um.
source $floorplan_dir/regions.tcl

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

proc box_um {box} {
  global dbu
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
}

set core_box [box_um [$block getCoreArea]]
set macro_boxes {}
set cell_boxes {}
set tap_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_boxes [box_um [$inst getBBox]]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    lappend tap_boxes [box_um [$inst getBBox]]
  } else {
    lappend cell_boxes [box_um [$inst getBBox]]
  }
}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend hard_boxes [box_um [$blockage getBBox]]
  }
}

proc area_in {rect boxes} {
  set area 0.0
  foreach box $boxes {
    set area [expr {$area + [overlap $rect $box]}]
  }
  return $area
}

puts ""
puts "Region       free um2    cells um2   taps um2  density"
foreach {name rects} $regions {
  set free 0.0
  set cells 0.0
  set taps 0.0
  foreach rect $rects {
    set inside [overlap $rect $core_box]
    set free  [expr {$free + $inside - [area_in $rect $macro_boxes] - [area_in $rect $hard_boxes]}]
    set cells [expr {$cells + [area_in $rect $cell_boxes]}]
    set taps  [expr {$taps + [area_in $rect $tap_boxes]}]
  }
  set density [expr {$free > 0 ? 100.0 * ($cells + $taps) / $free : 0.0}]
  puts [format "%-10s %11.0f  %11.0f  %9.0f  %6.1f%%" $name $free $cells $taps $density]
}

# Densest tiles of 50 um that are at least half free. A cell counts in the
# tile that holds its centre.
set tile 50.0
lassign $core_box core_x0 core_y0 core_x1 core_y1
foreach box [concat $cell_boxes $tap_boxes] {
  lassign $box x0 y0 x1 y1
  set key [expr {int((($x0 + $x1) / 2.0 - $core_x0) / $tile)}],[expr {int((($y0 + $y1) / 2.0 - $core_y0) / $tile)}]
  if {![info exists tile_used($key)]} {
    set tile_used($key) 0.0
  }
  set tile_used($key) [expr {$tile_used($key) + ($x1 - $x0) * ($y1 - $y0)}]
}
set tiles {}
foreach key [array names tile_used] {
  lassign [split $key ,] i j
  set x [expr {$core_x0 + $i * $tile}]
  set y [expr {$core_y0 + $j * $tile}]
  set rect [list $x $y [expr {$x + $tile}] [expr {$y + $tile}]]
  set free [expr {[overlap $rect $core_box] - [area_in $rect $macro_boxes] - [area_in $rect $hard_boxes]}]
  if {$free >= 0.5 * $tile * $tile} {
    lappend tiles [list [expr {100.0 * $tile_used($key) / $free}] $x $y]
  }
}
set tiles [lsort -real -decreasing -index 0 $tiles]
puts "Densest tiles:"
foreach item [lrange $tiles 0 4] {
  lassign $item density x y
  puts [format "  %6.1f%% at (%.0f, %.0f)" $density $x $y]
}
puts ""

# ----------------------------------------------------------------------------
# Global route congestion
# ----------------------------------------------------------------------------

foreach {layer adjustment} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
# The router's own options (ME_ROUTE_OPTIONS) come from the make include.
set route_options {}
if {[info exists ::env(ME_ROUTE_OPTIONS)]} {
  set route_options $::env(ME_ROUTE_OPTIONS)
}
file mkdir $report_dir
global_route {*}$route_options -congestion_report_file $report_dir/${stage}_congestion.rpt -allow_congestion -verbose \
  -congestion_iterations $route(iterations)
write_guides $report_dir/${stage}_route.guide
