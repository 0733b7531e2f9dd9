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
# A netlist far smaller than the planned cell area is not the design, and a
# floorplan sized for it would be wrong.
if {$cell_area < 0.1 * $fp(planned_area)} {
  error [format "netlist holds %.0f um2 of cells, under a tenth of the planned %.0f um2" $cell_area $fp(planned_area)]
}
set sizing_area $cell_area

set ref_master_db [[ord::get_db] findMaster $ref_master]
set mem_master_db [[ord::get_db] findMaster $mem_master]
set ref_w [expr {[$ref_master_db getWidth]  / double($dbu)}]
set ref_h [expr {[$ref_master_db getHeight] / double($dbu)}]
set mem_w [expr {[$mem_master_db getWidth]  / double($dbu)}]
set mem_h [expr {[$mem_master_db getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macro geometry
# ----------------------------------------------------------------------------

# Side of the placed macro that each side of the unrotated macro lands on
set side_map {
  R0   {north north south south east east west west}
  MX   {north south south north east east west west}
  MY   {north north south south east west west east}
  R180 {north south south north east west west east}
  R90  {north west west south south east east north}
  R270 {north east east south south west west north}
}

# Port 1 (read) pins sit on the north and east sides of the unrotated
# macro, port 0 (write) pins on the south and west sides.
proc port_on_side {orient side} {
  global side_map
  dict for {r0_side placed} [dict get $side_map $orient] {
    if {$placed eq $side} {
      return [expr {$r0_side in {north east} ? "read" : "write"}]
    }
  }
}

proc macro_size {macro orient} {
  global ref_w ref_h mem_w mem_h
  if {[string match bank* $macro]} {
    set size [list $ref_w $ref_h]
  } else {
    set size [list $mem_w $mem_h]
  }
  if {$orient in {R90 R270}} {
    set size [lreverse $size]
  }
  return $size
}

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

proc row_gap {left_orient right_orient} {
  global fp site_width
  if {[port_on_side $left_orient east] eq "read" && [port_on_side $right_orient west] eq "read"} {
    set gap $fp(read_gap)
  } else {
    set gap $fp(write_gap)
  }
  return [expr {ceil($gap / $site_width - 1e-6) * $site_width}]
}

# Macros west to east from x, bottoms at y (south) or tops at y (north)
proc macro_row {macros x y align} {
  global orient
  set row {}
  set previous ""
  foreach macro $macros {
    lassign [macro_size $macro $orient($macro)] w h
    if {$previous ne ""} {
      set x [expr {$x + [row_gap $orient($previous) $orient($macro)]}]
    }
    set macro_y [expr {$align eq "top" ? [top_on_grid $y down] - $h : $y}]
    lappend row [list $macro $x $macro_y]
    set x [expr {$x + $w}]
    set previous $macro
  }
  return $row
}

proc row_width {macros} {
  global orient
  set width 0.0
  set previous ""
  foreach macro $macros {
    if {$previous ne ""} {
      set width [expr {$width + [row_gap $orient($previous) $orient($macro)]}]
    }
    set width [expr {$width + [lindex [macro_size $macro $orient($macro)] 0]}]
    set previous $macro
  }
  return $width
}

foreach {macro macro_orient read_side} $fp(macros) {
  set orient($macro) $macro_orient
}

# ----------------------------------------------------------------------------
# Die and core
# ----------------------------------------------------------------------------

lassign $fp(core_margin) margin_x margin_y
set keepout_core_area [expr {($fp(keepout_size) - $margin_x) * ($fp(keepout_size) - $margin_y)}]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $fp(site)]
  if {$site ne "NULL" && $site ne ""} {
    set site_width [expr {[$site getWidth] / double($dbu)}]
  }
}
set a $fp(aspect)

proc die_width_of {height} {
  global a
  return [expr {round($a * $height * 100.0) / 100.0}]
}

# Utilization rule: solve (a*H - 2mx)(H - 2my) = core area for the height H.
proc utilization_height {} {
  global a margin_x margin_y sizing_area fp macro_area keepout_core_area
  set core_target [expr {$sizing_area / $fp(utilization) + $macro_area + $keepout_core_area}]
  set qb [expr {-2.0 * ($a * $margin_y + $margin_x)}]
  set qc [expr {4.0 * $margin_x * $margin_y - $core_target}]
  set height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $a * $qc)) / (2.0 * $a)}]
  return [expr {round($height * 100.0) / 100.0}]
}

# North row of four with its west channel, a write channel and the keep-out
proc fit_height {} {
  global a margin_x fp
  set width [expr {$margin_x + $fp(west_channel) + [row_width {bank1 bank3 bank5 bank7}] \
    + $fp(outer_channel) + $fp(keepout_size)}]
  set width [expr {ceil($width * 10.0) / 10.0}]
  return [expr {ceil($width / $a * 10.0) / 10.0}]
}

# The floorplan's own core edge, for site snapping before the die exists
set core_x0 $margin_x

set die_height 0.0
set binding ""
foreach rule $fp(outline) {
  switch $rule {
    utilization  { set height [utilization_height] }
    fit          { set height [fit_height] }
    height       { set height $fp(die_height) }
    default      { error "unknown outline rule $rule" }
  }
  puts [format "Floorplan: %-12s die %8.2f x %7.2f um" $rule [die_width_of $height] $height]
  if {$height > $die_height} {
    set die_height $height
    set binding $rule
  }
}
set die_width [die_width_of $die_height]
puts "Floorplan: the $binding rule sets the die"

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

set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0) - $macro_area - $keepout_core_area}]
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, free %.0f um2, starting utilization %.2f%%" \
  $cell_area $macro_area $free_area [expr {100.0 * $cell_area / $free_area}]]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f %.2f %.2f %.2f" \
  $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

set keepout_x0 [expr {$die_width  - $fp(keepout_size)}]
set keepout_y0 [expr {$die_height - $fp(keepout_size)}]

# ----------------------------------------------------------------------------
# Macro instances
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $ref_master && [regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set macro_inst(bank$bank) $inst
  } elseif {$master eq $mem_master && [string match *u_imem* $name]} {
    set macro_inst(imem) $inst
  } elseif {$master eq $mem_master && [string match *u_dmem* $name]} {
    set macro_inst(dmem) $inst
  }
}
if {[array size macro_inst] != 10} {
  error "expected eight reference banks, an instruction and a data memory"
}

# ----------------------------------------------------------------------------
# Arrangement
# ----------------------------------------------------------------------------

# Banks alternate between the rows west to east (0 south, 1 north, 2 south
# and so on), so that pixels 0 to 31 run west to east. Each aligner output
# takes ten neighbouring pixels, which then lie in neighbouring banks.

set south_top [top_on_grid [expr {$fp(outer_channel) + $ref_h}] up]
set south_y   [expr {$south_top - $ref_h}]
set north_top [top_on_grid [expr {$die_height - $fp(outer_channel)}] down]
set west_x    [snap_site [expr {$core_x0 + $fp(west_channel)}] up]
set placements [macro_row {bank0 bank2 bank4 bank6} $west_x $south_y bottom]
set band_y0 $south_top

lappend placements {*}[macro_row {bank1 bank3 bank5 bank7} $west_x $north_top top]
set band_y1 [expr {$north_top - $ref_h}]
set mem_y [expr {[top_on_grid [expr {($band_y0 + $band_y1 + $mem_h) / 2.0}] round] - $mem_h}]
set imem_x [snap_site $fp(band_channel) up]
set dmem_x [snap_site [expr {$die_width - $fp(band_channel) - $mem_w}] down]
lappend placements [list imem $imem_x $mem_y] [list dmem $dmem_x $mem_y]
set logic_x0 [expr {$imem_x + $mem_w}]
set logic_x1 $dmem_x
set regions [list \
  band_west [list [list $core_x0 $band_y0 $logic_x0 $band_y1]] \
  datapath  [list [list $logic_x0 $band_y0 $logic_x1 $band_y1]] \
  band_east [list [list $logic_x1 $band_y0 $core_x1 $band_y1]]]
set regions [linsert $regions 0 \
  south [list [list $core_x0 $core_y0 $core_x1 $south_y]] \
  north [list [list $core_x0 $north_top $keepout_x0 $core_y1]]]

# ----------------------------------------------------------------------------
# Place and check
# ----------------------------------------------------------------------------

set boxes {}
foreach placement $placements {
  lassign $placement macro x y
  set inst $macro_inst($macro)
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient($macro) -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend boxes [list $macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  puts [format "Macro %-6s %-40s %-5s %9.3f %9.3f %9.3f %9.3f" $macro [$inst getName] $orient($macro) \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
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
  set row_orient [$row getOrient]
  set spacing  [$row getSpacing]
  set sites    [expr {($kx0 - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] \
      $row_orient HORIZONTAL $sites $spacing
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

# Soft blockages keep the placer's logic out of every gap under 35 um
# between a macro and its neighbour or the core edge, where the fill and
# read-address buses run. Buffers may still go there.
set keepout_box [list $keepout_x0 $keepout_y0 $die_width $die_height]
set obstacles [lmap box $boxes {
  lassign $box name x0 y0 x1 y1
  list [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]
}]
set channels {}
foreach box $obstacles {
  lassign $box x0 y0 x1 y1
  set nearest [dict create \
    west  [list $core_x0 $x0] east  [list $x1 $core_x1] \
    south [list $core_y0 $y0] north [list $y1 $core_y1]]
  foreach other [concat $obstacles [list $keepout_box]] {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $box} {
      continue
    }
    if {$oy0 < $y1 && $y0 < $oy1} {
      if {$ox1 <= $x0 && $ox1 > [lindex [dict get $nearest west] 0]} {
        dict set nearest west [list $ox1 $x0]
      }
      if {$ox0 >= $x1 && $ox0 < [lindex [dict get $nearest east] 1]} {
        dict set nearest east [list $x1 $ox0]
      }
    }
    if {$ox0 < $x1 && $x0 < $ox1} {
      if {$oy1 <= $y0 && $oy1 > [lindex [dict get $nearest south] 0]} {
        dict set nearest south [list $oy1 $y0]
      }
      if {$oy0 >= $y1 && $oy0 < [lindex [dict get $nearest north] 1]} {
        dict set nearest north [list $y1 $oy0]
      }
    }
  }
  dict for {side span} $nearest {
    lassign $span from to
    if {$to - $from <= 0.1 || $to - $from >= $fp(channel_width)} {
      continue
    }
    if {$side in {west east}} {
      lappend channels [list $from $y0 $to $y1]
    } else {
      lappend channels [list $x0 $from $x1 $to]
    }
  }
}
foreach channel [lsort -unique $channels] {
  create_blockage -region $channel -soft
}
puts "Floorplan: [llength [lsort -unique $channels]] channel blockages"

# ----------------------------------------------------------------------------
# Strips beside the end memories
# ----------------------------------------------------------------------------

# The strips above and below the end memories are about 100 um tall and hold
# the memories' and the facing banks' read pins. Logic packed into them routes
# along their length, so global placement caps their density and the logic
# stays in the datapath. The pocket east of the south row is reached only
# through such a strip and gets its own cap. The caps are written for
# place.tcl, since taps under a partial blockage fail the placement check.
set density_caps {}
set mem_top [expr {$mem_y + $mem_h}]
foreach {end x0 x1} [list west $core_x0 $logic_x0 east $logic_x1 $core_x1] {
  lappend density_caps \
    [list $x0 $band_y0 $x1 $mem_y]    [dict get $fp(strip_density) ${end}_low] \
    [list $x0 $mem_top $x1 $band_y1] [dict get $fp(strip_density) ${end}_high]
}
set south_x1 [expr {$west_x + [row_width {bank0 bank2 bank4 bank6}]}]
set north_x1 [expr {$west_x + [row_width {bank1 bank3 bank5 bank7}]}]
lappend density_caps \
  [list $south_x1 $core_y0 $core_x1 $band_y0] [dict get $fp(pocket_density) south_east] \
  [list $north_x1 $band_y1 $core_x1 $keepout_y0] [dict get $fp(pocket_density) north_east]

# ----------------------------------------------------------------------------
# Low-density area
# ----------------------------------------------------------------------------

# Kept nearly empty in the middle of the datapath, beside the SAD address
# stage and the register block, so that a later change can add logic there.
# It is a soft blockage, because the taps under a partial one fail the
# placement check.
set sparse_x [expr {($logic_x0 + $logic_x1 - $fp(sparse_size)) / 2.0}]
set sparse_y [expr {($band_y0 + $band_y1 - $fp(sparse_size)) / 2.0}]
create_blockage -soft \
  -region [list $sparse_x $sparse_y [expr {$sparse_x + $fp(sparse_size)}] [expr {$sparse_y + $fp(sparse_size)}]]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Pins face the band, clear of the reference rows. Each group takes a span
# of its edge: the whole band, the band's strip below or above the end
# memories, or the pocket east of the south row.
set pin_spans [dict create \
  band      [list [expr {$band_y0 + 5.0}] [expr {$band_y1 - 5.0}]] \
  band_low  [list [expr {$band_y0 + 5.0}] [expr {$mem_y - 5.0}]] \
  band_high [list [expr {$mem_y + $mem_h + 5.0}] [expr {$band_y1 - 5.0}]] \
  pocket    [list [expr {$south_y + 5.0}] [expr {$band_y0 - 5.0}]]]
# On the south edge the only span is the pocket east of the south row.
set south_row_x1 [expr {$west_x + [row_width {bank0 bank2 bank4 bank6}]}]
dict set pin_spans south_pocket [list [expr {$south_row_x1 + 5.0}] [expr {$core_x1 - 5.0}]]
foreach {group edge} $fp(pin_edges) {
  lassign [dict get $pin_spans [dict get $fp(pin_spans) $group]] span_0 span_1
  if {$edge eq "east"} {
    set span_1 [expr {min($span_1, $keepout_y0 - 5.0)}]
  }
  set side [dict get {west left east right south bottom} $edge]
  set_io_pin_constraint -pin_names $fp($group) -region [format "%s:%.2f-%.2f" $side $span_0 $span_1]
}
# Each signal pin takes the layer and rectangle of the pin table
# (fp(pin_table), written by flow/pin_table.py from the 83.3 MHz base), so
# that both grades and every netlist fit one slot. The pin placer's order
# follows the netlist, so it would move pins on any change.
if {$fp(pin_table) ne ""} {
  source $fp(pin_table)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  foreach pin $pin_table {
    lassign $pin name layer x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pin $name of $fp(pin_table) is not a port of the netlist"
    }
    # The rectangle as it stands, which need not be centred on a grid point
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] {*}[lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
    $bpin setPlacementStatus PLACED
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact -index 0 $pin_table [$bterm getName]] < 0} {
      error "port [$bterm getName] has no pin in $fp(pin_table)"
    }
  }
  puts "Pins: [llength $pin_table] signal pins placed from $fp(pin_table)"
} else {
  place_pins -hor_layers $fp(pin_hor_layer) -ver_layers $fp(pin_ver_layer) \
    -min_distance $fp(pin_min_tracks) -min_distance_in_tracks
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------

write_stage $floorplan_dir 1_floorplan

# Regions for the density report, in um
set out [open $floorplan_dir/regions.tcl w]
puts $out "set regions {"
foreach {name rects} $regions {
  puts $out "  $name {[join [lmap rect $rects {format {{%.2f %.2f %.2f %.2f}} {*}$rect}] { }]}"
}
puts $out "}"
puts $out "set density_caps {"
foreach {rect cap} $density_caps {
  puts $out [format "  {%.2f %.2f %.2f %.2f} %s" {*}$rect $cap]
}
puts $out "}"
close $out
