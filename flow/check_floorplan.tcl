# ============================================================================
# check_floorplan.tcl : floorplan, keep-out, pins, macros, scan, spares, trunk
# ============================================================================

# Reads the placed (or routed) DEF and the floorplan DEF, prints one line per
# failure and exits with 1 if there is any.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]
source [file join [file dirname [file normalize [info script]]] clock_plan.tcl]

if {[info exists ::env(ME_CHECK_DEF)]} {
  set layout_def $::env(ME_CHECK_DEF)
} else {
  set layout_def $place_dir/5_place.def
}
if {[info exists ::env(ME_CHECK_START_DEF)]} {
  set start_def $::env(ME_CHECK_START_DEF)
} else {
  set start_def $floorplan_dir/1_floorplan.def
}

read_physical
read_def $layout_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set failures 0

# A target that signoff/pending lists as open is printed, not counted.
proc miss {key message} {
  global project_dir
  set listed 0
  set pending [file join $project_dir signoff pending]
  if {[file exists $pending]} {
    set handle [open $pending]
    foreach line [split [read $handle] "\n"] {
      if {[lindex [split [string trim $line]] 0] eq $key} {
        set listed 1
      }
    }
    close $handle
  }
  if {$listed} {
    puts "OPEN: $message (signoff/pending: $key)"
  } else {
    fail $message
  }
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc overlaps {x0 y0 x1 y1 rect} {
  lassign $rect rx0 ry0 rx1 ry1
  return [expr {$x0 < $rx1 && $rx0 < $x1 && $y0 < $ry1 && $ry0 < $y1}]
}

set keepout_size [expr {round($fp(keepout_size) * $dbu)}]
set keepout [list [expr {[$die xMax] - $keepout_size}] [expr {[$die yMax] - $keepout_size}] \
  [$die xMax] [$die yMax]]

# ----------------------------------------------------------------------------
# Starting utilization
# ----------------------------------------------------------------------------

# Cell area of the netlist as synthesized (the floorplan DEF, before scan
# and repair), without taps and macros, over the core less macros and the
# keep-out.
set cell_area 0.0
set macro_area 0.0
set in_components 0
set start [open $start_def r]
while {[gets $start line] >= 0} {
  if {[regexp {^COMPONENTS} $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      fail "unknown master $master_name in $start_def"
      continue
    }
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
close $start

set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
lassign $keepout kx0 ky0 kx1 ky1
set keepout_area [expr {(min($kx1, [$core xMax]) - max($kx0, [$core xMin])) * \
  double(min($ky1, [$core yMax]) - max($ky0, [$core yMin])) / ($dbu * $dbu)}]
set free_area [expr {$core_area - $macro_area - $keepout_area}]
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "Starting utilization: %.0f um2 of cells over %.0f um2 (core %.0f, macros %.0f, keep-out %.0f): %.2f%%" \
  $cell_area $free_area $core_area $macro_area $keepout_area $utilization]
set target [expr {100.0 * $fp(utilization)}]
if {abs($utilization - $target) > 2.0} {
  miss floorplan_utilization [format "starting utilization %.2f%% is not within 2 points of %.0f%%" $utilization $target]
}

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
  if {[$inst isPlaced] && [overlaps $x0 $y0 $x1 $y1 $keepout]} {
    fail "instance [$inst getName] lies in the keep-out at ([um $x0], [um $y0])"
  }
}

set path   [odb::dbWirePath]
set pshape [odb::dbWirePathShape]
set signal_wires 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
          fail "supply [$net getName] has a wire in the keep-out at ([um [$box xMin]], [um [$box yMin]])"
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    continue
  }
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      incr signal_wires
      if {[$shape isVia]} {
        set layer [[[$shape getTechVia] getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {li1 met1 met2 met3 met4}} {
        fail "signal net [$net getName] is routed on $layer"
      }
      if {[overlaps [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $keepout]} {
        fail "signal net [$net getName] has a wire in the keep-out at ([um [$shape xMin]], [um [$shape yMin]])"
      }
    }
  }
}
puts "Signal wire shapes checked: $signal_wires"

# The keep-out must block placement and met1 to met4 for later routing.
set placement_blocked 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && \
      [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    set placement_blocked 1
  }
}
if {!$placement_blocked} {
  fail "no placement blockage covers the keep-out"
}
foreach layer_name {met1 met2 met3 met4} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer_name && \
        [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      set covered 1
    }
  }
  if {!$covered} {
    fail "no $layer_name routing blockage covers the keep-out"
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

proc expected_edge {name} {
  global fp
  foreach {group edge} $fp(pin_edges) {
    foreach pattern $fp($group) {
      if {[string match $pattern $name] || $pattern eq $name} {
        return $edge
      }
    }
  }
  return ""
}

set ports 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set want [expected_edge $name]
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    fail "port $name has no pin shape"
    continue
  }
  foreach bpin $bpins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni [list $fp(pin_hor_layer) $fp(pin_ver_layer)]} {
        fail "port $name is on $layer"
      }
      set distance [dict create \
        west  [expr {[$box xMin] - [$die xMin]}] \
        east  [expr {[$die xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$die yMin]}] \
        north [expr {[$die yMax] - [$box yMax]}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
      if {$want eq ""} {
        fail "port $name has no edge in the settings"
      } elseif {$edge ne $want || [dict get $distance $edge] > 0} {
        fail "port $name lies on the $edge edge, not on the $want edge"
      }
      if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] $keepout]} {
        fail "port $name lies in the keep-out"
      }
    }
  }
}
puts "Ports checked: $ports"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientations as the settings give them, and the read data pins (dout1)
# of every macro on the side that they give.
foreach {macro macro_orient read_side} $fp(macros) {
  set want_orient($macro) $macro_orient
  set want_side($macro) $read_side
}
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $sram_masters} {
    continue
  }
  incr macros
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    set macro bank$bank
  } elseif {[string match *u_imem* $name]} {
    set macro imem
  } elseif {[string match *u_dmem* $name]} {
    set macro dmem
  } else {
    fail "macro $name is neither a bank nor a memory"
    continue
  }
  if {[$inst getOrient] ne $want_orient($macro)} {
    fail "$macro is [$inst getOrient], not $want_orient($macro)"
  }
  set box [$inst getBBox]
  set x_sum 0.0
  set y_sum 0.0
  set read_pins 0
  foreach iterm [$inst getITerms] {
    if {[string match dout1* [[$iterm getMTerm] getName]]} {
      set pin_box [$iterm getBBox]
      set x_sum [expr {$x_sum + ([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
      set y_sum [expr {$y_sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
      incr read_pins
    }
  }
  if {$read_pins == 0} {
    fail "$macro has no read data pins"
    continue
  }
  set x [expr {$x_sum / $read_pins}]
  set y [expr {$y_sum / $read_pins}]
  set distance [dict create \
    west  [expr {$x - [$box xMin]}] east  [expr {[$box xMax] - $x}] \
    south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $distance] 0]
  if {$side ne $want_side($macro)} {
    fail "$macro has its read pins on the $side side, not the $want_side($macro) side"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$macro is not fixed"
  }
}
if {$macros != 10} {
  fail "found $macros macros, not ten"
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm CLK_N]
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      set cell [$driver getInst]
      foreach pin {CLK A} {
        set input [$cell findITerm $pin]
        if {$input ne "NULL" && [regexp {dlclkp|buf|inv} [[$cell getMaster] getName]]} {
          set next [$input getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

# A spare is unused while its outputs drive nothing and its inputs sit on
# the cluster's tie nets, a flop's clock apart.
proc spare_unused {inst cluster} {
  global scan
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "OUTPUT"} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        return 0
      }
      continue
    }
    if {$net eq "NULL"} {
      return 0
    }
    if {[$net getName] in [list spare_${cluster}_lo spare_${cluster}_hi]} {
      continue
    }
    if {[$mterm getName] eq "CLK" && \
        ([$net getSigType] eq "CLOCK" || [clock_port $inst] in [list $scan(clk_port) $scan(rclk_port)])} {
      continue
    }
    return 0
  }
  return 1
}

# An unused spare flop is in no chain, and one taken into use must be.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[regexp {^spare_([0-9a-z]+)_} [$inst getName] -> cluster] && [spare_unused $inst $cluster]} {
    continue
  }
  lappend scan_flops [$inst getName]
}

set on_chain {}
set chains_checked 0
for {set index 0} {$index <= $scan(rclk_chain)} {incr index} {
  set scan_in  [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "scan port $index is missing"
    continue
  }
  set want_clock [expr {$index == $scan(rclk_chain) ? $scan(rclk_port) : $scan(clk_port)}]
  set net [$scan_in getNet]
  set length 0
  set last ""
  set ended 0
  while {$net ne "NULL" && $length <= [llength $scan_flops]} {
    if {$scan_out in [$net getBTerms]} {
      set ended 1
      break
    }
    # The next element is the one SCD pin on this net, reached through the
    # buffers and inverters that repair may have put in.
    set next {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set cell [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          lappend next $cell
        } elseif {[regexp {__(clk)?(buf|inv|invlp|bufinv|bufbuf)_|__clkdlybuf|__dlygate|__dlymetal} [[$cell getMaster] getName]]} {
          foreach output [$cell getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              if {$scan_out in [[$output getNet] getBTerms]} {
                set ended 1
              }
              lappend frontier [$output getNet]
            }
          }
        }
      }
    }
    if {$ended} {
      break
    }
    if {[llength $next] != 1} {
      fail "chain $index splits or stops after [llength $on_chain] flops ([llength $next] scan inputs on one net)"
      break
    }
    set flop [lindex $next 0]
    set clock [clock_port $flop]
    if {$clock ne $want_clock} {
      fail "chain $index holds [$flop getName] on clock '$clock', not $want_clock"
    }
    if {[$flop getName] in $on_chain} {
      fail "chain $index loops at [$flop getName]"
      break
    }
    lappend on_chain [$flop getName]
    set last $flop
    incr length
    set q [$flop findITerm Q]
    if {$q eq "NULL"} {
      set q [$flop findITerm Q_N]
    }
    set net [$q getNet]
  }
  if {!$ended} {
    fail "chain $index does not reach scan_out\[$index\]"
  } elseif {$length == 0} {
    fail "chain $index holds no flop"
  } else {
    foreach pattern $scan(sync_first) {
      if {[string match $pattern [$last getName]]} {
        fail "chain $index ends on the synchronizer stage [$last getName]"
      }
    }
    puts "Scan chain $index: $length flops on $want_clock"
    incr chains_checked
  }
}
set chained [lsort -unique $on_chain]
set left_out 0
foreach name $scan_flops {
  if {[lsearch -sorted -exact $chained $name] < 0} {
    incr left_out
  }
}
if {$left_out > 0} {
  fail "$left_out scan flops are on no chain"
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

proc to_dbu {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc box_um {box} {
  return [join [lmap value $box {um $value}] " "]
}

# Box around a set of instances
proc box_of {insts} {
  set x0 inf
  set y0 inf
  set x1 -inf
  set y1 -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  return [list $x0 $y0 $x1 $y1]
}

set spare_kinds {}
foreach {kind cell count} $spare(cells) {
  set kind_of($cell) $kind
  set kind_count($kind) $count
  lappend spare_kinds $kind
}

set spare_area 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {[string match $spare(port_prefix)_* $name]} {
    set cluster [string range $spare(port_prefix) [string length spare_] end]
  } elseif {![regexp {^spare_(\d+)_} $name -> cluster]} {
    fail "spare cell $name belongs to no cluster"
    continue
  }
  lappend members($cluster) $inst
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
}
set clusters [lsort -dictionary [array names members]]
set grid_clusters [lsort -integer [lsearch -all -inline -regexp $clusters {^\d+$}]]
set port_group [string range $spare(port_prefix) [string length spare_] end]
if {[llength $grid_clusters] == 0} {
  fail "no spare clusters in $layout_def"
}

# Cluster contents and placement status

foreach cluster $grid_clusters {
  set have [dict create]
  set loose {}
  foreach inst $members($cluster) {
    set master_name [[$inst getMaster] getName]
    if {[info exists kind_of($master_name)]} {
      dict incr have $kind_of($master_name)
    } elseif {$master_name eq $spare(tie)} {
      dict incr have tie
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "[$inst getName] [$inst getPlacementStatus]"
    }
  }
  foreach kind $spare_kinds {
    set found [expr {[dict exists $have $kind] ? [dict get $have $kind] : 0}]
    if {$found < $kind_count($kind)} {
      fail "spare_$cluster: holds $found of $kind_count($kind) $kind cells"
    }
  }
  if {![dict exists $have tie]} {
    fail "spare_$cluster: no tie cell"
  }
  if {[llength $loose] > 0} {
    fail "spare_$cluster: [llength $loose] cells not FIXED ([join $loose {, }])"
  }
}

# By region

set regions_file $floorplan_dir/regions.tcl
set regions {}
if {[file exists $regions_file]} {
  source $regions_file
} else {
  fail "no region file $regions_file"
}

proc region_of {point} {
  global regions
  lassign $point x y
  set x [um $x]
  set y [um $y]
  foreach {name rects} $regions {
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        return $name
      }
    }
  }
  return other
}

set region_names [concat [dict keys $regions] other]
foreach name $region_names {
  set region_clusters($name) 0
  set region_cells($name) 0
  set region_area($name) 0.0
}
foreach cluster $clusters {
  foreach inst $members($cluster) {
    set name [region_of [centre $inst]]
    incr region_cells($name)
    set master [$inst getMaster]
    set region_area($name) [expr {$region_area($name) + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  }
  lassign [box_of $members($cluster)] x0 y0 x1 y1
  incr region_clusters([region_of [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]])
}
puts "Spare cells by region:"
puts [format "  %-10s %8s %6s %9s" region clusters cells "area um2"]
set spare_cells 0
foreach name $region_names {
  puts [format "  %-10s %8d %6d %9.0f" $name $region_clusters($name) $region_cells($name) $region_area($name)]
  incr spare_cells $region_cells($name)
}
puts [format "  %-10s %8d %6d %9.0f" total [llength $clusters] $spare_cells $spare_area]
puts [format "Spare cells: %d cells, %.0f um2, %.2f%% of the %.0f um2 of synthesized cells" \
  $spare_cells $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]

# Areas kept clear

# Gaps under fp(channel_width) beside each macro, to its neighbour, the
# keep-out or the core edge, as the floorplan derives its soft blockages
set macro_boxes {}
set bank_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  lappend macro_boxes $rect
  set name [$inst getName]
  if {[regexp {g_bank\\?\[(\d+)\\?\]} $name -> bank]} {
    lappend bank_boxes $want_side(bank$bank) $rect
  } elseif {[string match *u_imem* $name]} {
    set imem_box $rect
  } elseif {[string match *u_dmem* $name]} {
    set dmem_box $rect
  }
}
set channel_limit [to_dbu $fp(channel_width)]
set clear_areas {}
foreach rect $macro_boxes {
  lassign $rect x0 y0 x1 y1
  set nearest [dict create \
    west  [list [$core xMin] $x0] east  [list $x1 [$core xMax]] \
    south [list [$core yMin] $y0] north [list $y1 [$core yMax]]]
  foreach other [concat $macro_boxes [list $keepout]] {
    lassign $other ox0 oy0 ox1 oy1
    if {$other eq $rect} {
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
    if {$to - $from <= [to_dbu 0.1] || $to - $from >= $channel_limit} {
      continue
    }
    if {$side in {west east}} {
      lappend clear_areas [list "pin gap" $from $y0 $to $y1]
    } else {
      lappend clear_areas [list "pin gap" $x0 $from $x1 $to]
    }
  }
}
set clear_areas [lsort -unique $clear_areas]
set gap_count [llength $clear_areas]

# Low-density area in the middle of the datapath, between the end memories
# and the two bank rows
set south_edge -inf
set north_edge inf
set strip_spans [dict create]
foreach {side rect} $bank_boxes {
  lassign $rect x0 y0 x1 y1
  if {$side eq "north"} {
    set south_edge [expr {max($south_edge, $y1)}]
  } else {
    set north_edge [expr {min($north_edge, $y0)}]
  }
  if {[dict exists $strip_spans $side]} {
    lassign [dict get $strip_spans $side] sx0 sx1 sy
    set x0 [expr {min($x0, $sx0)}]
    set x1 [expr {max($x1, $sx1)}]
  }
  dict set strip_spans $side [list $x0 $x1 [expr {$side eq "north" ? $south_edge : $north_edge}]]
}
if {[info exists imem_box] && [info exists dmem_box] && [llength $bank_boxes] > 0} {
  set sparse_size [to_dbu $fp(sparse_size)]
  set sparse_x [expr {([lindex $imem_box 2] + [lindex $dmem_box 0] - $sparse_size) / 2}]
  set sparse_y [expr {($south_edge + $north_edge - $sparse_size) / 2}]
  set sparse [list $sparse_x $sparse_y [expr {$sparse_x + $sparse_size}] [expr {$sparse_y + $sparse_size}]]
  lappend clear_areas [list "low-density area" {*}$sparse]
} else {
  fail "the low-density area cannot be placed without both memories and the banks"
  set sparse {}
}

# Read bus strips over the span of each bank row, beside its read edge
set strip [to_dbu $spare(read_strip)]
dict for {side span} $strip_spans {
  lassign $span x0 x1 edge
  if {$side eq "north"} {
    lappend clear_areas [list "read-bus strip" $x0 $edge $x1 [expr {$edge + $strip}]]
  } else {
    lappend clear_areas [list "read-bus strip" $x0 [expr {$edge - $strip}] $x1 $edge]
  }
}
lappend clear_areas [list "aligner fan-out box" {*}[lmap value $spare(align_box) {to_dbu $value}]]

# Soft blockages of the DEF that the rules above do not give are kept clear
# too, and the count of those that they do give is printed as a cross-check.
set soft_matched 0
set soft_other 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set known 0
  foreach area $clear_areas {
    if {[lrange $area 1 end] eq $rect} {
      set known 1
    }
  }
  if {$known} {
    incr soft_matched
  } else {
    lappend clear_areas [list "soft blockage" {*}$rect]
    incr soft_other
  }
}
set sparse_text [expr {$sparse eq "" ? "none" : "([box_um $sparse])"}]
puts [format "Spare clear areas: %d pin gaps, low-density area %s, %d read-bus strips, aligner fan-out box" \
  $gap_count $sparse_text [dict size $strip_spans]]
puts [format "  %d other soft blockages, %.1f um clearance, %d soft blockages of the DEF match the rules" \
  $soft_other $spare(clearance) $soft_matched]

set margin [to_dbu $spare(clearance)]
foreach cluster $clusters {
  set hits [dict create]
  foreach inst $members($cluster) {
    set box [$inst getBBox]
    foreach area $clear_areas {
      lassign $area label x0 y0 x1 y1
      if {[overlaps [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]]} {
        dict lappend hits [list $label $x0 $y0 $x1 $y1] [$inst getName]
      }
    }
  }
  dict for {area names} $hits {
    fail "spare_$cluster: [llength $names] cells within $spare(clearance) um of the [lindex $area 0] ([box_um [lrange $area 1 end]])"
  }
}

# Distance from module flops to unused spares

foreach kind $spare_kinds {
  set free_spares($kind) {}
}
set used_spares 0
foreach cluster $grid_clusters {
  foreach inst $members($cluster) {
    set master_name [[$inst getMaster] getName]
    if {![info exists kind_of($master_name)]} {
      continue
    }
    if {[spare_unused $inst $cluster]} {
      lappend free_spares($kind_of($master_name)) {*}[centre $inst]
    } else {
      incr used_spares
    }
  }
}

proc farthest_flop {flops points} {
  set worst 0
  foreach {fx fy} $flops {
    set best inf
    foreach {x y} $points {
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best} {
        set best $distance
      }
    }
    if {$best > $worst} {
      set worst $best
    }
  }
  return $worst
}

foreach {module pattern x0 y0 x1 y1} $spare(modules) {
  set module_flops($module) {}
}
foreach inst [$block getInsts] {
  if {![regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} {
    continue
  }
  foreach {module pattern x0 y0 x1 y1} $spare(modules) {
    if {[string match $pattern [$inst getName]]} {
      lappend module_flops($module) {*}[centre $inst]
    }
  }
}

puts "Spare distance, the largest from a module's flops to the nearest unused spare of each kind (um, Manhattan, $used_spares spares in use):"
puts [format "  %-12s %6s[string repeat { %6s} [llength $spare_kinds]]" module flops {*}$spare_kinds]
foreach {module pattern x0 y0 x1 y1} $spare(modules) {
  set flop_count [expr {[llength $module_flops($module)] / 2}]
  if {$flop_count == 0} {
    fail "no flops match $pattern for $module"
    continue
  }
  set row [format "  %-12s %6d" $module $flop_count]
  foreach kind $spare_kinds {
    if {[llength $free_spares($kind)] == 0} {
      append row [format " %6s" -]
    } else {
      append row [format " %6.0f" [um [farthest_flop $module_flops($module) $free_spares($kind)]]]
    }
  }
  puts $row
}

# Register-port flops

set port_kinds [dict create]
foreach {kind cell count} $spare(port_cells) {
  dict set port_kinds $cell [list $kind $count]
}
set port_flops {}
if {![info exists members($port_group)]} {
  fail "$spare(port_prefix): no register-port spares"
} else {
  set have [dict create]
  foreach inst $members($port_group) {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $port_kinds $master_name]} {
      dict incr have $master_name
      lappend port_flops $inst
    } elseif {$master_name eq $spare(tie)} {
      dict incr have tie
    } else {
      fail "$spare(port_prefix): [$inst getName] is a $master_name"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      fail "$spare(port_prefix): [$inst getName] is [$inst getPlacementStatus], not FIXED"
    }
  }
  dict for {cell entry} $port_kinds {
    lassign $entry kind count
    set found [expr {[dict exists $have $cell] ? [dict get $have $cell] : 0}]
    if {$found != $count} {
      fail "$spare(port_prefix): holds $found of $count $kind cells"
    }
  }
  if {![dict exists $have tie]} {
    fail "$spare(port_prefix): no tie cell"
  }
}

# Clock leaves of the spare flops

# Follows a clock pin back to its port. Returns the port, the clock gates on
# the way and the cell that ended the trace where it met other logic.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  set gates {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates ""]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return [list "" $gates "no driver on [$net getName]"]
    }
    set master [[$driver getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
      lappend gates [$driver getName]
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {__(clk)?(buf|inv)_|__clkdlybuf} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [list "" $gates "[$driver getName] ($master)"]
    }
  }
  return [list "" $gates "no port"]
}

set leaf_count [dict create]
foreach cluster $clusters {
  set want_clock [expr {$cluster eq $port_group ? $spare(port_clock) : $spare(clock_port)}]
  foreach inst $members($cluster) {
    if {[$inst findITerm CLK] eq "NULL"} {
      continue
    }
    lassign [clock_leaf $inst] port gates stop
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {[llength $gates] > 0} {
      fail "spare flop [$inst getName] sits on a gated clock leaf $leaf behind [join $gates {, }]"
    } elseif {$stop ne ""} {
      fail "spare flop [$inst getName]: the clock on $leaf comes from $stop"
    } elseif {$port ne $want_clock} {
      fail "spare flop [$inst getName] is clocked from $port, not $want_clock"
    } else {
      dict incr leaf_count $port
    }
  }
}
puts "Spare flops on ungated clock leaves: [join [lmap {port count} $leaf_count {format "%d on %s" $count $port}] {, }]"

set regport_flops {}
foreach inst [$block getInsts] {
  if {[string match $spare(port_logic) [$inst getName]] && [regexp {__(s|e|se)?df} [[$inst getMaster] getName]]} {
    lappend regport_flops {*}[centre $inst]
  }
}
puts "Register-port spares ([expr {[llength $regport_flops] / 2}] flops of $spare(port_logic)):"
puts [format "  %-20s %-26s %9s %9s %-24s %s" flop cell x_um y_um "clock leaf" "nearest flop um"]
foreach inst $port_flops {
  lassign [centre $inst] x y
  set nearest [expr {[llength $regport_flops] > 0 ? [format %.0f [um [farthest_flop [list $x $y] $regport_flops]]] : "-"}]
  puts [format "  %-20s %-26s %9s %9s %-24s %s" [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] \
    [[[$inst findITerm CLK] getNet] getName] $nearest]
}

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------

# Trim cells in front of early taps are placed cells, so they stay out of
# the trunk even though they carry the tap's name.
set trunk_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^clk_(trunk|tap)_} $name] && ![regexp {^clk_tap_.*_trim_\d+$} $name]} {
    lappend trunk_cells $inst
  }
}

# Keep-outs: the change order's area, the read-bus strips and the spare
# cluster boxes, found as the clock tree stage finds them
set plan [plan_floorplan]
lassign [dict get $plan datapath] dp_x0 dp_y0 dp_x1 dp_y1
set trunk_keep_outs {}
foreach blockage [$block getBlockages] {
  lassign [plan_box [$blockage getBBox]] x0 y0 x1 y1
  if {[$blockage isSoft] && $x0 >= $dp_x0 && $x1 <= $dp_x1 && $y0 >= $dp_y0 && $y1 <= $dp_y1} {
    set box [$blockage getBBox]
    lappend trunk_keep_outs [list "change order's area" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $trunk_keep_outs] == 0} {
  fail "no soft blockage inside the datapath block marks the change order's area"
}
foreach strip_box [dict get $plan read_strips] {
  lappend trunk_keep_outs [list "read-bus strip" {*}[lmap value $strip_box {to_dbu $value}]]
}
foreach cluster $grid_clusters {
  lappend trunk_keep_outs [list "box of spare_$cluster" {*}[box_of $members($cluster)]]
}
set trunk_margin [to_dbu $cts(trunk_margin)]
set keep_out_text {}
foreach area $trunk_keep_outs {
  if {![string match "box of *" [lindex $area 0]]} {
    lappend keep_out_text "[lindex $area 0] ([box_um [lrange $area 1 end]])"
  }
}
puts [format "Clock trunk keep-outs: %s, %d spare cluster boxes, %.1f um margin" \
  [join $keep_out_text ", "] [llength $grid_clusters] $cts(trunk_margin)]

proc near_keep_out {x0 y0 x1 y1 area margin} {
  lassign $area label a0 b0 a1 b1
  overlaps $x0 $y0 $x1 $y1 [list [expr {$a0 - $margin}] [expr {$b0 - $margin}] [expr {$a1 + $margin}] [expr {$b1 + $margin}]]
}

# Trunk cells

foreach inst $trunk_cells {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail "trunk cell $name is [$inst getPlacementStatus], not FIXED"
  }
  set box [$inst getBBox]
  foreach area $trunk_keep_outs {
    if {[near_keep_out [$box xMin] [$box yMin] [$box xMax] [$box yMax] $area $trunk_margin]} {
      fail "trunk cell $name at ([um [$box xMin]], [um [$box yMin]]) lies within $cts(trunk_margin) um of the [lindex $area 0] ([box_um [lrange $area 1 end]])"
    }
  }
}

# Trunk wires

# The port net and the output net of every clk_trunk_* cell. A net with
# one pin alone needs no wire.
set trunk_nets {}
if {[llength $trunk_cells] > 0} {
  lappend trunk_nets [[$block findBTerm clk] getNet]
}
foreach inst $trunk_cells {
  if {![string match clk_trunk_* [$inst getName]]} {
    continue
  }
  set output [$inst findITerm X]
  set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    fail "trunk cell [$inst getName] drives no net"
  } else {
    lappend trunk_nets $net
  }
}
set routed_nets {}
set unrouted_nets {}
foreach net $trunk_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    lappend unrouted_nets [$net getName]
  } else {
    lappend routed_nets $net
  }
}
if {[llength $routed_nets] > 0 && [llength $unrouted_nets] > 0} {
  fail "trunk nets without wires in a routed layout: [join $unrouted_nets {, }]"
}

# A trunk wire may cross a read-bus strip but not run along it, so only
# horizontal segments inside a strip count there. The change order's area
# and the cluster boxes keep every shape out, with the margin.
set wire_count [dict create]
set wire_first [dict create]
set trunk_shapes 0
foreach net $routed_nets {
  set itr [odb::dbWirePathItr]
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    set start [$path cget -point]
    lassign [list [$start getX] [$start getY]] from_x from_y
    while {[$itr getNextShape $pshape]} {
      set shape [$pshape cget -shape]
      set end [$pshape cget -point]
      incr trunk_shapes
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      set horizontal [expr {![$shape isVia] && [$end getY] == $from_y && [$end getX] != $from_x}]
      lassign [list [$end getX] [$end getY]] from_x from_y
      foreach area $trunk_keep_outs {
        if {[lindex $area 0] eq "read-bus strip"} {
          set hit [expr {$horizontal && [near_keep_out $x0 $y0 $x1 $y1 $area 0]}]
        } else {
          set hit [near_keep_out $x0 $y0 $x1 $y1 $area $trunk_margin]
        }
        if {$hit} {
          set key [list [$net getName] {*}$area]
          dict incr wire_count $key
          if {![dict exists $wire_first $key]} {
            dict set wire_first $key [list $layer $x0 $y0 $x1 $y1]
          }
        }
      }
    }
  }
}
dict for {key count} $wire_count {
  set area [lrange $key 1 end]
  set first [dict get $wire_first $key]
  if {[lindex $area 0] eq "read-bus strip"} {
    set what "runs along the read-bus strip ([box_um [lrange $area 1 end]]) in $count horizontal\
      [expr {$count == 1 ? "segment" : "segments"}]"
  } else {
    set what "runs within $cts(trunk_margin) um of the [lindex $area 0] ([box_um [lrange $area 1 end]]) in $count\
      [expr {$count == 1 ? "shape" : "shapes"}]"
  }
  fail "trunk net [lindex $key 0] $what, the first on [lindex $first 0] at ([box_um [lrange $first 1 end]])"
}

if {[llength $trunk_cells] == 0} {
  puts "Clock trunk: no clk_trunk_* or clk_tap_* cells in $layout_def, so trunk cells and trunk wires were not checked"
} elseif {[llength $routed_nets] == 0} {
  puts "Clock trunk: [llength $trunk_cells] cells checked, trunk wires not checked ([llength $unrouted_nets] trunk nets, none routed in $layout_def)"
} else {
  puts "Clock trunk: [llength $trunk_cells] cells and $trunk_shapes wire shapes of [llength $routed_nets] trunk nets checked"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "Floorplan check: $failures failures"
  exit 1
}
puts "Floorplan check: passed"
exit 0
