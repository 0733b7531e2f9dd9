# ============================================================================
# spares.tcl : spare cell clusters, fixed before placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $floorplan_dir/3_scan_insert.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# ----------------------------------------------------------------------------
# Areas kept clear
# ----------------------------------------------------------------------------

# Macros, the keep-out and every blockage of the floorplan: the soft ones
# cover the macro pin gaps and the low-density area of the change order.
set clear {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend clear [list macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set kind [expr {[$blockage isSoft] ? "soft blockage" : "blockage"}]
  lappend clear [list $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read bus strips along the read edges of both bank rows
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set south_top    [$core yMin]
set north_bottom [$core yMax]
set bank_x0 [$core xMax]
set bank_x1 [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $ref_master} {
    continue
  }
  set box [$inst getBBox]
  set bank_x0 [expr {min($bank_x0, [$box xMin])}]
  set bank_x1 [expr {max($bank_x1, [$box xMax])}]
  if {[$box yMax] < $middle_y} {
    set south_top [expr {max($south_top, [$box yMax])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  }
}
set strip [dbu $spare(read_strip)]
lappend clear [list "read bus" $bank_x0 $south_top $bank_x1 [expr {$south_top + $strip}]]
lappend clear [list "read bus" $bank_x0 [expr {$north_bottom - $strip}] $bank_x1 $north_bottom]
lappend clear [list "aligner fan-out" {*}[lmap value $spare(align_box) {dbu $value}]]

# ----------------------------------------------------------------------------
# Cluster footprint
# ----------------------------------------------------------------------------

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set cluster_cells {}
set cluster_width 0
foreach {kind cell count} $spare(cells) {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "spare cell $cell is not in the libraries"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells ${kind}_$index $master
    incr cluster_width [$master getWidth]
  }
}
set tie_master [$db findMaster $spare(tie)]
lappend cluster_cells tie $tie_master
incr cluster_width [expr {[$tie_master getWidth] + 2 * $site_width}]

# Four rows, with room for taps
set cluster_rows 4
set span [expr {int(ceil(1.5 * $cluster_width / $cluster_rows / double($site_width))) * $site_width}]
set footprint_h [expr {$cluster_rows * $row_height}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------

# Occupied intervals of each row, keyed by the row's y
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y [$box yMin]
  lappend rows_at($row_y) [list [$box xMin] [$box xMax]]
  set row_orient($row_y) [$row getOrient]
  set used($row_y) {}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[info exists used($y)]} {
      lappend used($y) [list [$box xMin] [$box xMax]]
    }
  }
}

proc row_covers {row_y x0 x1} {
  global rows_at
  if {![info exists rows_at($row_y)]} {
    return 0
  }
  foreach span $rows_at($row_y) {
    lassign $span r0 r1
    if {$x0 >= $r0 && $x1 <= $r1} {
      return 1
    }
  }
  return 0
}

proc interval_free {row_y x0 x1} {
  global used
  if {![row_covers $row_y $x0 $x1]} {
    return 0
  }
  foreach span $used($row_y) {
    lassign $span u0 u1
    if {$x0 < $u1 && $u0 < $x1} {
      return 0
    }
  }
  return 1
}

proc box_clear {x0 y0 x1 y1} {
  global clear spare
  set margin [dbu $spare(clearance)]
  foreach area $clear {
    lassign $area kind cx0 cy0 cx1 cy1
    if {$x0 < $cx1 + $margin && $cx0 - $margin < $x1 && $y0 < $cy1 + $margin && $cy0 - $margin < $y1} {
      return 0
    }
  }
  return 1
}

# Lower left corner of a footprint on the row and site grid
proc snap {x y} {
  global core row_height site_width
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  return [list $x $y]
}

# Nearest footprint to a point, whose area is clear and whose rows exist
proc find_site {x y span cluster_rows} {
  global spare row_height
  set footprint_h [expr {$cluster_rows * $row_height}]
  set step  [dbu 5.0]
  set limit [dbu $spare(search)]
  set best {}
  set best_distance 0
  for {set dy -$limit} {$dy <= $limit} {incr dy $step} {
    for {set dx -$limit} {$dx <= $limit} {incr dx $step} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance > $limit || ($best ne "" && $distance >= $best_distance)} {
        continue
      }
      lassign [snap [expr {$x + $dx - $span / 2}] [expr {$y + $dy - $footprint_h / 2}]] x0 y0
      if {![box_clear $x0 $y0 [expr {$x0 + $span}] [expr {$y0 + $footprint_h}]]} {
        continue
      }
      set rows_ok 1
      for {set row 0} {$row < $cluster_rows} {incr row} {
        if {![row_covers [expr {$y0 + $row * $row_height}] $x0 [expr {$x0 + $span}]]} {
          set rows_ok 0
        }
      }
      if {$rows_ok} {
        set best [list $x0 $y0]
        set best_distance $distance
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Cluster centres
# ----------------------------------------------------------------------------

# Module boxes first, then the grid where no cluster is near
set targets {}
foreach {module pattern x0 y0 x1 y1} $spare(modules) {
  set columns [expr {max(1, round(($x1 - $x0) / $spare(module_pitch)))}]
  set lines   [expr {max(1, round(($y1 - $y0) / $spare(module_pitch)))}]
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $lines} {incr j} {
      set x [expr {$x0 + ($i + 0.5) * ($x1 - $x0) / $columns}]
      set y [expr {$y0 + ($j + 0.5) * ($y1 - $y0) / $lines}]
      lappend targets [list [dbu $x] [dbu $y] $module]
    }
  }
}
set pitch [dbu $spare(grid_pitch)]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    lappend targets [list $x $y grid]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Cells of one cluster along its rows, past taps and earlier clusters. Every
# input is tied low, a flop's reset high and its clock on the given net.
proc place_cluster {prefix cells x0 y0 span cluster_rows clock_net} {
  global block row_height site_width used row_orient
  set hi [odb::dbNet_create $block ${prefix}_hi]
  set lo [odb::dbNet_create $block ${prefix}_lo]

  set row 0
  set x $x0
  foreach {name master} $cells {
    set width [$master getWidth]
    set pad [expr {$name eq "tie" ? $site_width : 0}]
    while {1} {
      set y [expr {$y0 + $row * $row_height}]
      if {$x + $width + 2 * $pad > $x0 + $span} {
        incr row
        set x $x0
        if {$row >= $cluster_rows} {
          error "cluster $prefix at [um $x0] [um $y0] is full"
        }
        continue
      }
      if {[interval_free $y $x [expr {$x + $width + 2 * $pad}]]} {
        break
      }
      incr x $site_width
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$name]
    $inst setOrient $row_orient($y)
    $inst setLocation [expr {$x + $pad}] $y
    $inst setPlacementStatus FIRM
    lappend used($y) [list $x [expr {$x + $width + 2 * $pad}]]
    set x [expr {$x + $width + 2 * $pad}]

    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      set pin [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$name eq "tie"} {
        if {$pin eq "HI"} {
          $iterm connect $hi
        } elseif {$pin eq "LO"} {
          $iterm connect $lo
        }
      } elseif {[$mterm getIoType] eq "INPUT"} {
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$pin eq "RESET_B"} {
          $iterm connect $hi
        } else {
          $iterm connect $lo
        }
      }
    }
    if {![string match dff* $name]} {
      $inst setDoNotTouch 1
    }
  }
  $hi setDoNotTouch 1
  $lo setDoNotTouch 1
}

set clock_net [[$block findBTerm $spare(clock_port)] getNet]
if {$clock_net eq "NULL"} {
  error "clock port $spare(clock_port) has no net"
}

set placed {}
set dropped 0
set cluster 0
set merge [dbu $spare(merge)]
foreach target $targets {
  lassign $target tx ty serves
  set site [find_site $tx $ty $span $cluster_rows]
  if {$site eq ""} {
    incr dropped
    puts [format "Spares: no clear site within %.0f um of %.1f %.1f (%s)" $spare(search) [um $tx] [um $ty] $serves]
    continue
  }
  lassign $site x0 y0
  set near 0
  foreach other $placed {
    lassign $other ox oy
    if {hypot($ox - $x0, $oy - $y0) < $merge} {
      set near 1
    }
  }
  if {$near} {
    continue
  }
  lappend placed [list $x0 $y0 $serves]
  place_cluster spare_$cluster $cluster_cells $x0 $y0 $span $cluster_rows $clock_net
  incr cluster
}

# ----------------------------------------------------------------------------
# Register-port spare flops
# ----------------------------------------------------------------------------

# The clusters hold core-clock flops only. Two more flops on the register
# port's clock stand beside the pins that reach the register-port logic.
set port_clock [[$block findBTerm $spare(port_clock)] getNet]
if {$port_clock eq "NULL"} {
  error "clock port $spare(port_clock) has no net"
}
set pin_x 0.0
set pin_y 0.0
set port_pins 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set reaches 0
  foreach iterm [$net getITerms] {
    if {[string match $spare(port_logic) [[$iterm getInst] getName]]} {
      set reaches 1
    }
  }
  if {!$reaches} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr port_pins
  }
}
if {$port_pins == 0} {
  error "no port reaches $spare(port_logic)"
}

set port_cells {}
set port_width 0
foreach {kind cell count} $spare(port_cells) {
  set master [$db findMaster $cell]
  for {set index 0} {$index < $count} {incr index} {
    lappend port_cells ${kind}_$index $master
    incr port_width [$master getWidth]
  }
}
lappend port_cells tie $tie_master
incr port_width [expr {[$tie_master getWidth] + 2 * $site_width}]
# Twice the cells' width in each row, because a flop does not fit between
# two taps 14 um apart once a third of the row is taken
set port_rows 2
set port_span [expr {int(ceil(2.0 * $port_width / $port_rows / double($site_width))) * $site_width}]

set pin_x [expr {round($pin_x / $port_pins)}]
set pin_y [expr {round($pin_y / $port_pins)}]
set site [find_site $pin_x $pin_y $port_span $port_rows]
if {$site eq ""} {
  error [format "no clear site within %.0f um of the register-port pins at %.1f %.1f" $spare(search) [um $pin_x] [um $pin_y]]
}
lassign $site port_x0 port_y0
place_cluster $spare(port_prefix) $port_cells $port_x0 $port_y0 $port_span $port_rows $port_clock
puts [format "Spares: %s, %d flops on %s at %.1f %.1f, beside %d pins of %s" $spare(port_prefix) \
  [expr {[llength $port_cells] / 2 - 1}] $spare(port_clock) [um $port_x0] [um $port_y0] $port_pins $spare(port_logic)]

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set spare_cells 0
set spare_area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    incr spare_cells
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts [format "Spares: %d clusters, %d cells, %.0f um2, %d targets without a clear site" \
  [llength $placed] $spare_cells $spare_area $dropped]

set out [open $floorplan_dir/spares.txt w]
puts $out "# cluster x_um y_um serves"
set cluster 0
foreach cluster_place $placed {
  lassign $cluster_place x0 y0 serves
  puts $out [format "spare_%d %.2f %.2f %s" $cluster [um $x0] [um $y0] $serves]
  incr cluster
}
puts $out [format "%s %.2f %.2f %s" $spare(port_prefix) [um $port_x0] [um $port_y0] $spare(port_clock)]
close $out

write_stage $floorplan_dir 3_spares
