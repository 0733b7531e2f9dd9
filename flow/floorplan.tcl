# ============================================================================
# floorplan.tcl : die, macros, pins and keep-out
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_physical
read_timing
read_verilog $netlist_file
link_design $design_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Cell and macro area from the netlist
# ----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area < 0.1 * $fp(planned_area)} {
  puts "WARNING: netlist holds [format %.0f $cell_area] um2 of cells, sizing for the planned [format %.0f $fp(planned_area)] um2"
  set sizing_area $fp(planned_area)
} else {
  set sizing_area $cell_area
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

# The keep-out counts only where it overlaps the core.
lassign $fp(core_margin) margin_x margin_y
set keepout_core_area [expr {($fp(keepout_size) - $margin_x) * ($fp(keepout_size) - $margin_y)}]
set core_target [expr {$sizing_area / $fp(utilization) + $macro_area + $keepout_core_area}]

# Solve (a*H - 2mx)(H - 2my) = core area for the die height H.
set a $fp(aspect)
set qb [expr {-2.0 * ($a * $margin_y + $margin_x)}]
set qc [expr {4.0 * $margin_x * $margin_y - $core_target}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $a * $qc)) / (2.0 * $a)}]
set die_height [expr {round($die_height * 100.0) / 100.0}]
set die_width  [expr {round($a * $die_height * 100.0) / 100.0}]

initialize_floorplan \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}]] \
  -site      $fp(site)
source $platform_dir/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core target %.0f um2" \
  $cell_area $macro_area $core_target]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# ----------------------------------------------------------------------------
# Macro geometry
# ----------------------------------------------------------------------------

proc snap_site {x {mode round}} {
  global core_x0 site_width
  set steps [expr {($x - $core_x0) / $site_width}]
  set steps [expr {$mode eq "up" ? ceil($steps - 1e-6) : ($mode eq "down" ? floor($steps + 1e-6) : round($steps))}]
  return [expr {$core_x0 + $steps * $site_width}]
}

# SRAM top edges on 6.9k + 0.8 route cleanly on this kit.
proc top_on_grid {top mode} {
  global fp
  set k [expr {($top - $fp(grid_offset)) / $fp(grid_pitch)}]
  set k [expr {$mode eq "up" ? ceil($k - 1e-6) : ($mode eq "down" ? floor($k + 1e-6) : round($k))}]
  return [expr {round(($k * $fp(grid_pitch) + $fp(grid_offset)) * 1000.0) / 1000.0}]
}

# Port 1 address pins sit on the macro's east edge in R0, port 0 on the west.
proc read_edge_east {orient} {
  return [expr {$orient in {R0 MX}}]
}

proc row_gap {left_orient right_orient} {
  global fp site_width
  if {[read_edge_east $left_orient] && ![read_edge_east $right_orient]} {
    set gap $fp(read_gap)
  } else {
    set gap $fp(write_gap)
  }
  return [expr {ceil($gap / $site_width - 1e-6) * $site_width}]
}

set ref_insts {}
set imem_inst {}
set dmem_inst {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $ref_master && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set ref_inst($bank) $inst
  } elseif {$master eq $mem_master && [string match *u_imem* $name]} {
    set imem_inst $inst
  } elseif {$master eq $mem_master && [string match *u_dmem* $name]} {
    set dmem_inst $inst
  }
}
if {[array size ref_inst] != 8 || $imem_inst eq "" || $dmem_inst eq ""} {
  error "expected eight reference banks, an instruction and a data memory"
}

set ref_master_db [[ord::get_db] findMaster $ref_master]
set mem_master_db [[ord::get_db] findMaster $mem_master]
set ref_w [expr {[$ref_master_db getWidth]  / double($dbu)}]
set ref_h [expr {[$ref_master_db getHeight] / double($dbu)}]
set mem_w [expr {[$mem_master_db getWidth]  / double($dbu)}]
set mem_h [expr {[$mem_master_db getHeight] / double($dbu)}]

set keepout_x0 [expr {$die_width  - $fp(keepout_size)}]
set keepout_y0 [expr {$die_height - $fp(keepout_size)}]

# ----------------------------------------------------------------------------
# Reference rows
# ----------------------------------------------------------------------------

# Banks alternate between the rows west to east (0 south, 1 north, 2 south
# and so on), so that pixels 0 to 31 run west to east across both rows. Each
# aligner output takes ten neighbouring pixels, which then lie in neighbouring
# banks. Banks 0 to 3 in one row would put pixels 15 and 16 at opposite ends.

proc row_width {orients} {
  global ref_w
  set width [expr {[llength $orients] * $ref_w}]
  for {set i 1} {$i < [llength $orients]} {incr i} {
    set width [expr {$width + [row_gap [lindex $orients [expr {$i - 1}]] [lindex $orients $i]]}]
  }
  return $width
}

set south_top [top_on_grid [expr {$fp(outer_channel) + $ref_h}] up]
set south_y   [expr {$south_top - $ref_h}]
set north_top [top_on_grid [expr {$die_height - $fp(outer_channel)}] down]
set north_y   [expr {$north_top - $ref_h}]

# The north row gets what is left of its west channel beside the keep-out.
set north_room [expr {$keepout_x0 - $core_x0 - [row_width $fp(north_orient)]}]
set north_west [expr {max(0.0, min($fp(west_channel), $north_room))}]
puts [format "Floorplan: north row west channel %.2f um, room beside keep-out %.2f um" \
  $north_west $north_room]

set placements {}
foreach row {south north} {
  set banks   $fp(${row}_banks)
  set orients $fp(${row}_orient)
  if {$row eq "south"} {
    set x [snap_site [expr {$core_x0 + $fp(west_channel)}] up]
    set y $south_y
  } else {
    set x [snap_site [expr {$core_x0 + $north_west}] down]
    set y $north_y
  }
  for {set i 0} {$i < [llength $banks]} {incr i} {
    set orient [lindex $orients $i]
    if {$i > 0} {
      set x [expr {$x + $ref_w + [row_gap [lindex $orients [expr {$i - 1}]] $orient]}]
    }
    set macro_y $y
    # Too little room beside the keep-out: drop the last macro below it, write
    # port up into a channel along the keep-out's south edge.
    if {$row eq "north" && $x + $ref_w > $keepout_x0 + 1e-3} {
      set lowered_top [top_on_grid [expr {$keepout_y0 - $fp(outer_channel)}] down]
      set macro_y [expr {$lowered_top - $ref_h}]
      set x [snap_site [expr {$core_x1 - $ref_w}] down]
      puts "WARNING: north bank [lindex $banks $i] lowered below the keep-out"
    }
    lappend placements [list $ref_inst([lindex $banks $i]) $x $macro_y $orient $ref_w $ref_h]
  }
}

# ----------------------------------------------------------------------------
# Band memories
# ----------------------------------------------------------------------------

set band_y0 $south_top
set band_y1 $north_y
set mem_top [top_on_grid [expr {($band_y0 + $band_y1 + $mem_h) / 2.0}] round]
set mem_y   [expr {$mem_top - $mem_h}]
set imem_x  [snap_site $fp(band_channel) up]
set dmem_x  [snap_site [expr {$die_width - $fp(band_channel) - $mem_w}] down]
lappend placements [list $imem_inst $imem_x $mem_y $fp(band_orient) $mem_w $mem_h]
lappend placements [list $dmem_inst $dmem_x $mem_y $fp(band_orient) $mem_w $mem_h]

# ----------------------------------------------------------------------------
# Place and check
# ----------------------------------------------------------------------------

set boxes {}
foreach placement $placements {
  lassign $placement inst x y orient w h
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "Macro %-40s %-5s %9.3f %9.3f" [$inst getName] $orient \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}

set keepout_dbu [list [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
  [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
set overlaps 0
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] name ax0 ay0 ax1 ay1
  if {$ax0 < [$core xMin] || $ay0 < [$core yMin] || $ax1 > [$core xMax] || $ay1 > [$core yMax]} {
    puts "ERROR: $name leaves the core"
    incr overlaps
  }
  lassign $keepout_dbu kx0 ky0 kx1 ky1
  if {$ax0 < $kx1 && $kx0 < $ax1 && $ay0 < $ky1 && $ky0 < $ay1} {
    puts "ERROR: $name lies in the keep-out"
    incr overlaps
  }
  for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
    lassign [lindex $boxes $j] other bx0 by0 bx1 by1
    if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
      puts "ERROR: $name overlaps $other"
      incr overlaps
    }
  }
}
if {$overlaps > 0} {
  error "macro placement failed"
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

set keepout_region [list $keepout_x0 $keepout_y0 $die_width $die_height]
create_blockage -region $keepout_region
lassign $keepout_dbu kx0 ky0 kx1 ky1
foreach layer_name {met1 met2 met3 met4 met5} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer $kx0 $ky0 $kx1 $ky1
}

# Rows under the keep-out are cut back to its west edge.
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 || [$box xMax] <= $kx0} {
    continue
  }
  set site     [$row getSite]
  set name     [$row getName]
  set origin   [$row getOrigin]
  set orient   [$row getOrient]
  set spacing  [$row getSpacing]
  set sites    [expr {($kx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $orient HORIZONTAL $sites $spacing
  }
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Row pieces under 16 um, as in the gaps between banks, would get no tap:
# they are dropped and the gaps carry wires only.
tapcell \
  -tapcell_master $place(tap_master) \
  -distance       $place(tap_distance) \
  -row_min_width  $fp(row_min_width)

# ----------------------------------------------------------------------------
# Channel blockages
# ----------------------------------------------------------------------------

# Soft blockages keep the placer's logic out of the channels around the
# reference rows, where the fill and read-address buses run. Buffers may
# still go there.
set channels {}
lappend channels [list $core_x0 $core_y0 $core_x1 $south_y]
lappend channels [list $core_x0 $north_top $keepout_x0 $core_y1]
foreach placement [lrange $placements 0 7] {
  lassign $placement inst x y orient w h
  set row_y0 $y
  set row_y1 [expr {$y + $h}]
  set neighbour_x $core_x0
  foreach other [lrange $placements 0 7] {
    lassign $other other_inst ox oy
    if {$oy == $y && $ox + $w <= $x + 1e-3 && $ox + $w > $neighbour_x} {
      set neighbour_x [expr {$ox + $w}]
    }
  }
  if {$x - $neighbour_x > 0.1} {
    lappend channels [list $neighbour_x $row_y0 $x $row_y1]
  }
}
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if {$x1 - $x0 > 0.1 && $y1 - $y0 > 0.1} {
    create_blockage -region [list $x0 $y0 $x1 $y1] -soft
  }
}

# ----------------------------------------------------------------------------
# Low-density area
# ----------------------------------------------------------------------------

# Kept nearly empty in the middle of the band, beside the SAD address stage
# and the register block, so that a later change can add logic there. It is
# a soft blockage, because the taps under a partial one fail the placement
# check.
set band_x0 [expr {$imem_x + $mem_w}]
set sparse_x [expr {($band_x0 + $dmem_x - $fp(sparse_size)) / 2.0}]
set sparse_y [expr {($band_y0 + $band_y1 - $fp(sparse_size)) / 2.0}]
create_blockage -soft \
  -region [list $sparse_x $sparse_y [expr {$sparse_x + $fp(sparse_size)}] [expr {$sparse_y + $fp(sparse_size)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# West and east pins face the band, clear of the reference rows. South pins
# lie east of the south row, where the wide way into the band is.
set south_row_x1 0.0
foreach placement [lrange $placements 0 7] {
  lassign $placement inst x y orient w h
  if {$y == $south_y} {
    set south_row_x1 [expr {max($south_row_x1, $x + $w)}]
  }
}
set pin_y0 [expr {$south_top + 5.0}]
set pin_y1 [expr {$north_y - 5.0}]
set_io_pin_constraint -pin_names $fp(west_pins)  -region [format "left:%.2f-%.2f"   $pin_y0 $pin_y1]
set_io_pin_constraint -pin_names $fp(east_pins)  -region [format "right:%.2f-%.2f"  $pin_y0 [expr {min($pin_y1, $keepout_y0 - 5.0)}]]
set_io_pin_constraint -pin_names $fp(south_pins) -region [format "bottom:%.2f-%.2f" [expr {$south_row_x1 + 10.0}] [expr {$die_width - 10.0}]]
place_pins -hor_layers $fp(pin_hor_layer) -ver_layers $fp(pin_ver_layer)

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_stage $floorplan_dir 1_floorplan
