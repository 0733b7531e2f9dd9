# ============================================================================
# eco.tcl : change order edits on the routed base layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set base_dir   $::env(ME_BASE)
set edits_file $::env(ME_ECO_EDITS)
set eco_dir    $build_dir/eco

# Nets of more loads than this do not pull new cells
set eco(neighbour_limit) 30
# Moved pins within this many um of the low-density area take their new
# logic from the area
set eco(area_reach) 400.0
# Setup slack that repair aims for on the new logic, in ns. The wrap path
# into the core's stall ended 0.05 ns short after extraction when the repair
# aimed at the flow's own margin.
set eco(setup_margin) 0.15
# Clock slew bound of a leaf that takes a new flop, in ns. On the gated base
# a clkbuf_4 leaf with two more flops 50 um away was estimated at 0.223 ns
# and read 159 ps at sign-off's typical corner, against its limit of 150.
# This bound keeps about 25 ps of that limit in hand.
set eco(leaf_slew) 0.18
# Base cells that repair may also size, on the worst paths through new
# logic or changed nets that are still below eco(setup_margin) once the new
# logic alone has been repaired: at most eco(path_cells) cells, from
# eco(path_count) paths.
# In run rel-30 the 100 MHz change order kept +0.073 ns at sign-off on
# the wrap into u_ref_addr.s1_addr, through base gates of the core's
# forwarding logic ahead of the new cells and the base a22o_1 behind them,
# which the hold on every base cell left at their first sizes.
set eco(path_cells) 30
set eco(path_count) 50

set_thread_count $route(threads)
open_routing_stage $base_dir/final/final.odb
read_built_constraints
set_propagated_clock [all_clocks]
load_sram_antennas

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Names in the edit list are as the netlist writes them. The database
# escapes the brackets of hierarchical names.
proc db_name {name} {
  if {[regexp {^[^\[]+\[\d+\]$} $name]} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [db_name $name]]
  }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Follow a clock net up through buffers to a port. Returns the port, or {}
# behind a clock gate, an inverter or logic. Clock buffers and the delay
# cells of the trims count as buffers: leaves below a trimmed matched stage
# were no candidates before (release run rel-10).
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {__clk(buf|dlybuf)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm CLK] ne "NULL"}
}

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------

source $edits_file
file mkdir $eco_dir
set log [open $eco_dir/eco.log w]
puts $log "[llength $eco_cells] new cells, [llength $eco_moves] moved pins, [llength $eco_removed] removed cells"

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Low-density area
# ----------------------------------------------------------------------------

# The floorplan keeps a soft blockage of fp(sparse_size) square free
# beside the SAD address stage and the register block. Of the soft
# blockages of that size, the one nearest those two modules is taken.
set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_ref_addr.* [$inst getName]] || [string match u_regs.* [$inst getName]]} {
    lassign [center_of $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set modules_center [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
set side [expr {round($fp(sparse_size) * $dbu)}]
set area {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] || [$box getDX] != $side || [$box getDY] != $side} {
    continue
  }
  set center [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$area eq "" || [distance $center $modules_center] < [distance [lindex $area 0] $modules_center]} {
    set area [list $center $box]
  }
}
if {$area eq ""} {
  error "no soft blockage of $fp(sparse_size) um square in the floorplan"
}
lassign $area area_center area_box
puts $log [format "Low-density area: %.2f %.2f to %.2f %.2f um" \
  [expr {[$area_box xMin] / double($dbu)}] [expr {[$area_box yMin] / double($dbu)}] \
  [expr {[$area_box xMax] / double($dbu)}] [expr {[$area_box yMax] / double($dbu)}]]

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------

# New flops become their scan twins, as at scan insertion.
set touched {}
set new_insts {}
set new_flops {}
foreach cell $eco_cells {
  lassign $cell name master_name clock_pin clock_port pins
  if {[regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $master_name -> prefix base_cell]} {
    set master_name ${prefix}s$base_cell
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master [db_name $name]]
  foreach {pin net_name} $pins {
    set net [find_net $net_name]
    [$inst findITerm $pin] connect $net
    lappend touched $net
  }
  lappend new_insts $inst
  if {$clock_pin ne "-"} {
    lappend new_flops [list $inst $clock_pin $clock_port]
  }
}

# ----------------------------------------------------------------------------
# Moved pins and dead cells
# ----------------------------------------------------------------------------

foreach move $eco_moves {
  lassign $move inst_name pin net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  lappend touched [$iterm getNet]
  $iterm disconnect
  set net [find_net $net_name]
  $iterm connect $net
  lappend touched $net
}

foreach inst_name $eco_removed {
  set inst [$block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend touched $net
    }
  }
  odb::dbInst_destroy $inst
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The new flops and all new logic behind them or behind a moved pin near
# the low-density area are placed in the area. The other new cells are
# gates of the register read paths, which start beside the logic that they
# patch: each at the mean of the cells that it shares a net with, found in
# rounds since they also connect to each other.
set reach [expr {round($eco(area_reach) * $dbu)}]
set in_area [lmap flop $new_flops {lindex $flop 0}]
foreach move $eco_moves {
  set inst [$block findInst [lindex $move 0]]
  if {$inst ne "NULL" && [distance [center_of $inst] $area_center] <= $reach} {
    lappend in_area [[[$inst findITerm [lindex $move 1]] getNet] getFirstDriverInst]
  }
}
for {set index 0} {$index < [llength $in_area]} {incr index} {
  foreach iterm [[lindex $in_area $index] getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [$net getFirstDriverInst]
    if {$driver ne "NULL" && [lsearch -exact $new_insts $driver] >= 0 && [lsearch -exact $in_area $driver] < 0} {
      lappend in_area $driver
    }
  }
}
set in_area [lsort -unique $in_area]
set outside {}
foreach inst $new_insts {
  if {[lsearch -exact $in_area $inst] < 0} {
    lappend outside $inst
  }
}

foreach inst $outside {
  set start($inst) $area_center
  set fixed($inst) {}
  set linked($inst) {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $eco(neighbour_limit)} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      if {[lsearch -exact $outside $neighbour] >= 0} {
        lappend linked($inst) $neighbour
      } elseif {[lsearch -exact $in_area $neighbour] >= 0} {
        lappend fixed($inst) $area_center
      } elseif {[$neighbour isPlaced]} {
        lappend fixed($inst) [center_of $neighbour]
      }
    }
  }
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $outside {
    set points $fixed($inst)
    foreach neighbour $linked($inst) {
      lappend points $start($neighbour)
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    if {[llength $points] > 0} {
      set start($inst) [list [expr {round($sum_x / [llength $points])}] [expr {round($sum_y / [llength $points])}]]
    }
  }
}

set columns [expr {int(ceil(sqrt(max(1, [llength $in_area]))))}]
set step [expr {($side - 4 * $dbu) / $columns}]
set index 0
foreach inst $in_area {
  $inst setLocation [expr {[$area_box xMin] + 2 * $dbu + ($index % $columns) * $step}] \
                    [expr {[$area_box yMin] + 2 * $dbu + ($index / $columns) * $step}]
  $inst setPlacementStatus PLACED
  incr index
}
foreach inst $outside {
  $inst setLocation {*}$start($inst)
  $inst setPlacementStatus PLACED
}
puts $log "Placement: [llength $in_area] new cells in the area, [llength $outside] beside the logic they patch"
foreach inst $outside {
  puts $log [format "  %-28s at %8.2f %8.2f um" [$inst getName] \
    [expr {[lindex $start($inst) 0] / double($dbu)}] [expr {[lindex $start($inst) 1] / double($dbu)}]]
}

# Only new cells move. Every other placed cell is locked meanwhile.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
place_only $new_insts

# ----------------------------------------------------------------------------
# Nearest taps of buffered nets
# ----------------------------------------------------------------------------

# A new cell that reads a buffered base net takes the net of the same buffer
# tree whose driver is nearest, not the root, which may lie far away.
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set key [$net getName]
    if {![dict exists $eco_equivalent $key]} {
      set key [string map {\\[ [ \\] ]} $key]
    }
    if {![dict exists $eco_equivalent $key]} {
      continue
    }
    set best {}
    foreach name [dict get $eco_equivalent $key] {
      set candidate [$block findNet $name]
      set driver [$candidate getFirstDriverInst]
      if {$driver eq "NULL"} {
        continue
      }
      set gap [distance [center_of $driver] [center_of $inst]]
      if {$best eq "" || $gap < [lindex $best 1]} {
        set best [list $candidate $gap]
      }
    }
    set choice [lindex $best 0]
    if {$choice ne "" && $choice ne $net} {
      $iterm disconnect
      $iterm connect $choice
      lappend touched $choice
    }
  }
}

# ----------------------------------------------------------------------------
# Clock leaves
# ----------------------------------------------------------------------------

# Each new flop joins the nearest leaf net of its clock, a net of flop
# clock pins driven by a clock buffer that leads back to the clock port
# through buffers alone, never through a clock gate. A leaf is taken only
# if its clock pins stay within eco(leaf_slew), by the placement estimate at
# the slow corner, and only if it clocks a register of the base other than
# a spare flop: a spare flop's own buffer hangs on a tap or trunk net, about
# 0.5 ns ahead of the register mean, with a long wire to its flop (in
# release run rel-10 the replay put all eight new flops on two such nets,
# and the routed slew came to 0.21 ns).
proc leaf_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

set slew_bound $eco(leaf_slew)

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_scan_flop [$iterm getInst]] && ![string match spare_* [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  if {$driver eq "" || $sinks == 0 || ![regexp {__clkbuf_} [[$driver getMaster] getName]]} {
    continue
  }
  set port [clock_port $net]
  if {$port ne ""} {
    lappend leaves [list $net $port [center_of $driver]]
  }
}
foreach flop $new_flops {
  lassign $flop inst clock_pin clock_port
  set candidates {}
  foreach leaf $leaves {
    lassign $leaf net port center
    if {$port eq $clock_port} {
      lappend candidates [list $net [distance $center [center_of $inst]]]
    }
  }
  set chosen {}
  foreach candidate [lsort -integer -index 1 $candidates] {
    set leaf [lindex $candidate 0]
    [$inst findITerm $clock_pin] connect $leaf
    estimate_parasitics -placement
    set slew [leaf_slew $leaf]
    if {$slew <= $slew_bound} {
      set chosen $leaf
      break
    }
    puts $log [format "Clock: [$inst getName] not on [$leaf getName], %.3f ns" $slew]
    [$inst findITerm $clock_pin] disconnect
  }
  if {$chosen eq ""} {
    error "no clock leaf of $clock_port for [$inst getName] within $slew_bound ns"
  }
  lappend touched $chosen
  puts $log [format "Clock: [$inst getName] on [$chosen getName], %.3f ns" $slew]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The new flops form one segment of the nearest chain of their clock. They
# go in ahead of the nearest scan flop, between it and its scan input, and
# take scan_en from that flop's enable net. Spare flops belong to no chain
# (their scan inputs are tied), so they are never the next flop.
set chain_flops {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0 || ![is_scan_flop $inst]
      || [string match spare_* [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [clock_port $clock] ne [lindex [lindex $new_flops 0] 2]} {
    continue
  }
  lappend chain_flops $inst
}
set new_center [center_of [lindex [lindex $new_flops 0] 0]]
set next {}
foreach inst $chain_flops {
  set gap [distance [center_of $inst] $new_center]
  if {$next eq "" || $gap < [lindex $next 1]} {
    set next [list $inst $gap]
  }
}
set next [lindex $next 0]
set scan_input [[$next findITerm SCD] getNet]
set scan_enable [[$next findITerm SCE] getNet]
set previous $scan_input
foreach flop [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $new_flops] {
  set inst [lindex $flop 0]
  [$inst findITerm SCD] connect $previous
  [$inst findITerm SCE] connect $scan_enable
  set previous [[$inst findITerm Q] getNet]
  lappend touched $previous
}
[$next findITerm SCD] disconnect
[$next findITerm SCD] connect $previous
lappend touched $scan_input $scan_enable
puts $log "Scan: [llength $new_flops] flops between [$scan_input getName] and [$next getName]"

global_connect

# ----------------------------------------------------------------------------
# Timing of the new logic
# ----------------------------------------------------------------------------

# Repairs may buffer and size only the new logic, the nets it touches and
# the base buffer trees that now carry its signals. Every other net and
# cell is held.
set touched [lsort -unique $touched]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "after the edits at global route"

set trees {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend trees [$iterm getNet]
    }
  }
}
for {set index 0} {$index < [llength $trees]} {incr index} {
  foreach iterm [[lindex $trees $index] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact $new_insts $load] >= 0} {
      continue
    }
    if {[regexp {__(buf|inv|clkbuf|clkinv)_\d+$} [[$load getMaster] getName]]} {
      set output [$load findITerm [expr {[regexp {inv} [[$load getMaster] getName]] ? "Y" : "X"}]]
      if {[$output getNet] ne "NULL" && [lsearch -exact $trees [$output getNet]] < 0} {
        lappend trees [$output getNet]
      }
    }
  }
}
set free_nets {}
foreach net [lsort -unique [concat $touched $trees]] {
  if {[$net getSigType] eq "SIGNAL"} {
    lappend free_nets [get_nets [$net getName]]
  }
}
set free_cells [lmap inst $new_insts {get_cells [$inst getName]}]
set free_drivers {}
foreach net [lsort -unique [concat $touched $trees]] {
  set driver [$net getFirstDriverInst]
  if {$driver ne "NULL" && [$net getSigType] eq "SIGNAL" && ![[$driver getMaster] isBlock]} {
    lappend free_cells [get_cells [$driver getName]]
    dict set free_drivers [$driver getName] 1
  }
}
set_dont_touch [get_nets *]
set_dont_touch [get_cells *]
unset_dont_touch $free_nets
unset_dont_touch $free_cells

set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
global_route -start_incremental
repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
hook_repair_setup $eco(setup_margin) $repair(passes)

# Base cells on the paths that are still short: combinational standard
# cells of the base on the worst paths through a new cell or through the
# driver of a net that the edits changed, whose new loads slow base paths
# too. The
# eco(path_cells) of them with the longest delay on such a path are freed
# for sizing (their nets stay held), and setup repair runs again.
set path_delays {}
foreach path [find_timing_paths -path_delay max -group_path_count $eco(path_count) \
                -endpoint_path_count 1 -slack_max $eco(setup_margin) -sort_by_slack] {
  set delays {}
  set through_new 0
  set previous {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {[get_property $pin is_port]} {
      set previous {}
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [[sta::sta_to_db_inst $cell] getName]
    if {[dict exists $new_names $name] || [dict exists $free_drivers $name]} {
      set through_new 1
    } elseif {[llength $previous] && [lindex $previous 0] eq $name} {
      dict set delays $name [list [expr {$arrival - [lindex $previous 1]}] $cell]
    }
    set previous [list $name $arrival]
  }
  if {!$through_new} {
    continue
  }
  dict for {name entry} $delays {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set output_net {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set output_net [$iterm getNet]
      }
    }
    if {![dict exists $masters $name] || [$master isBlock] || [$master isSequential]
        || [string match spare_* $name] || $output_net eq "" || [$output_net getSigType] ne "SIGNAL"} {
      continue
    }
    if {![dict exists $path_delays $name] || [lindex [dict get $path_delays $name] 0] < [lindex $entry 0]} {
      dict set path_delays $name $entry
    }
  }
}
set path_names {}
set path_cells {}
foreach {name entry} [lrange [lsort -stride 2 -index {1 0} -real -decreasing $path_delays] 0 [expr {2 * $eco(path_cells) - 1}]] {
  lappend path_names $name
  lappend path_cells [lindex $entry 1]
}
puts $log "Path cells: [llength $path_names] base cells freed for sizing, of [dict size $path_delays] on paths below the margin"
foreach name $path_names {
  puts $log [format "  %-36s %-26s %.3f ns" $name [dict get $masters $name] [lindex [dict get $path_delays $name] 0]]
}
if {[llength $path_cells]} {
  unset_dont_touch $path_cells
  hook_repair_setup $eco(setup_margin) $repair(passes)
  report_scenes "after repair with the path cells at global route"
}
repair_timing -hold -hold_margin $repair(hold_margin)

# Only new, repair and resized cells move in legalization. Repair may have
# removed some new cells, so they are found again by name.
set movable {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend movable $inst
    incr added
  } elseif {[dict exists $new_names $name]} {
    lappend movable $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend movable $inst
    incr resized
  }
}
puts $log "Repair: $added cells added, $resized resized"
place_only $movable

# Nets of added, resized and moved cells lose their old wires too
foreach inst $movable {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "after repair at global route"

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Nets whose pins changed have lost their wires above. Detailed routing
# routes them and keeps the wiring of every other net.
repair_antennas $route(diode) -ratio_margin $route(ratio_margin)
check_placement -verbose
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1

if {$route(routed_max_transition) ne ""} {
  set_max_transition $route(routed_max_transition) [current_design]
}
hook_repair_routed $route(repair_rounds) $eco(setup_margin) $repair(hold_margin) \
  [dict get $rc_rules slow] $repair(slew_margin) $repair(cap_margin) \
  $route(exact_extraction)

# The router moves neighbours of the changed nets too, and a moved wire can
# break an antenna rule that the held nets would keep (sign-off found one
# VRF net at a ratio of 440 against 400). The holds are lifted for a last
# antenna repair and route.
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
repair_antennas $route(diode) -ratio_margin $route(ratio_margin)
detailed_route -output_drc $eco_dir/drc.rpt -verbose 1

detailed_route -check_only -output_drc $eco_dir/drc.rpt
puts $log "Router violations: [count_markers $eco_dir/drc.rpt]"
puts $log "Antenna violations: [check_antennas]"

close $log
write_stage $route_dir 8_route
