# ============================================================================
# check_floorplan.tcl : floorplan, keep-out, pins, macros and scan chains
# ============================================================================

# Reads the placed (or routed) DEF and the floorplan DEF, prints one line per
# failure and exits with 1 if there is any.

source [file join [file dirname [file normalize [info script]]] settings.tcl]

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

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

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

set scan_flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    lappend scan_flops [$inst getName]
  }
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
        } elseif {[regexp {__(clk)?(buf|inv|bufinv)_|__clkdlybuf|__dlygate|__dlymetal} [[$cell getMaster] getName]]} {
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
set left_out [expr {[llength $scan_flops] - [llength [lsort -unique $on_chain]]}]
if {$left_out > 0} {
  fail "$left_out scan flops are on no chain"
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
