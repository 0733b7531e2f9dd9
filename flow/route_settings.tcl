# ============================================================================
# route_settings.tcl : clock tree, routing and finishing settings
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set cts_dir   $build_dir/cts
set route_dir $build_dir/route
set final_dir $build_dir/final
set views_dir $build_dir/views

set route(threads) 6
if {[info exists ::env(ME_THREADS)]} {
  set route(threads) $::env(ME_THREADS)
}

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

set fast_lib   $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib
set corners    [list slow $slow_lib fast $fast_lib]
set mode_sdcs  [list func $project_dir/constraints/func$grade_suffix.sdc \
                     shift $project_dir/constraints/shift$grade_suffix.sdc]
# Extraction rules of the kit for each corner, slow with max RC and fast
# with min RC
set rc_dir     $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set rc_rules   [list slow $rc_dir/rules.openrcx.sky130A.max.calibre \
                     fast $rc_dir/rules.openrcx.sky130A.min.calibre]

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Trunk of clk: clkbuf_16 cells on wires of twice the spacing (a wider
# wire adds more capacitance than it saves resistance over these lengths),
# taps of clkbuf_16 for register regions and clkbuf_8 for macro clock pins,
# whose pins within cts(pair_distance) um on one edge share a tap. Trunk
# cells and wires keep cts(trunk_margin) um from every keep-out.
set cts(trunk_buffer)     sky130_fd_sc_hd__clkbuf_16
set cts(tap_buffer)       sky130_fd_sc_hd__clkbuf_16
set cts(macro_tap_buffer) sky130_fd_sc_hd__clkbuf_8
set cts(trunk_width)      *1
set cts(trunk_spacing)    *2
set cts(pair_distance)    120.0
set cts(trunk_margin)     5.0
# Matched stage of each group of up to cts(match_size) free registers
# within cts(match_span) um, a clkbuf_4, whose delay follows an
# sdlclkp_4's within 50 ps at ss and 15 ps at ff at the load of a few leaf
# buffers. The gates take that size. The span stays below the leaves'
# cluster span, so that a group gets one level of leaves.
set cts(match_buffer)     sky130_fd_sc_hd__clkbuf_4
set cts(gate_cell)        sky130_fd_sc_hd__sdlclkp_4
set cts(match_size)       32
set cts(match_span)       250.0
# The cts(reserve_size) free registers nearest the change order's area
# form a matched group of their own, whose leaf keeps room for its eight
# new flops: with them it drives no more than a matched leaf elsewhere.
set cts(reserve_size)     12
# A spare flop takes the nearest of cts(spare_tries) free leaves whose
# slew stays within cts(spare_slew) ns at ss and rises by no more than
# cts(spare_slew_rise), or a cts(spare_buffer) of its own. Sign-off's
# 150 ps at tt is about 0.22 ns at ss; the placement estimate ran up to
# 0.03 ns below the extracted slew.
set cts(spare_slew)       0.18
set cts(spare_slew_rise)  0.015
set cts(spare_tries)      40
set cts(spare_buffer)     sky130_fd_sc_hd__clkbuf_8
# Second-level sinks per distribution buffer
set cts(distribution_size) 64
set cts(distribution_span) 2000.0
# Trim cells with their delay at ss and at ff with one cell of load, and
# the most of each in one chain. A stage is trimmed where its shortfall at
# ss exceeds cts(trim_tolerance) ns.
# Macro clock pins aim cts(macro_offset) ns behind the register mean: none,
# since hold into the macro inputs at ff is the tighter side of the balance.
set cts(trim_cells)     {sky130_fd_sc_hd__clkdlybuf4s50_2 1.01 0.386 3 \
                         sky130_fd_sc_hd__clkdlybuf4s25_2 0.61 0.214 6 \
                         sky130_fd_sc_hd__clkbuf_2        0.31 0.116 3}
set cts(trim_tolerance) 0.15
set cts(macro_offset)   0.0
# Further offset of single macro taps, by tap name pattern. At 10.0 ns the
# instruction memory's gate enables bind from the core's forwarding, branch
# and fetch logic (+0.016 ns in run rel-24, aimed 0.15 ns late), with
# 0.8 ns to spare on the memory's read data. Its clock pins stood +0.12
# and -0.10 ns from the register mean in rel-24, the trims having ended
# short of their aim at the placement estimate. With an aim of 0.28 ns
# the routed pins of run rel-27 stood +0.11 and +0.49 ns from the mean at
# ss, the second over the 3% of the period that the grade's targets allow
# a macro clock pin, while the gate enables kept +0.21 ns.
# The bank taps aim 0.15 ns late at 10.0 ns. The register mean rose by
# 0.16 ns at ss after the last trim round in run rel-30, so the routed bank
# pins stood 35 to 336 ps before it, bank 2's port 1 over the 300 ps of the
# grade. The banks keep at least 0.7 ns of setup on both sides of their
# pins there, and 0.29 ns of hold at ff, where the aim comes to 0.06 ns.
set cts(macro_tap_offsets) {}
if {$grade_suffix eq "-100"} {
  set cts(macro_tap_offsets) {clk_tap_u_imem_u_macro_* 0.28 clk_tap_g_bank_* 0.15}
}

# Leaves below the taps
set cts(buffers)      {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set cts(root_buffer)  sky130_fd_sc_hd__clkbuf_16
# Skew aim of the tree builder, in ns. It keeps the builder from trading
# skew for slack, though the built tree ends near 0.3 ns.
set cts(max_skew)     0.15
set cts(cluster_size) 36
set cts(cluster_span) 600
# Leaf slew at ss, by the placement estimate, above which a leaf is split:
# within 10 ps of the 0.22 ns at ss that sign-off's 150 ps at tt come to
set cts(leaf_split_slew) 0.21
# Port registers that stand further than cts(port_window) ns from the
# register mean in a scene of cts(port_scenes) move to a leaf nearer it,
# if that gains cts(port_gain) ns. Of the leaves within cts(port_reach) um
# that drive fewer than cts(port_leaf_size) registers, the cts(port_tries)
# nearest the mean are tried. The moved clock pin keeps within
# cts(port_leaf_slew) ns, the bound of the change order's new flops. An
# early port register without such a leaf may take a cts(port_delay_buffer)
# of its own.
set cts(port_scenes)           {func_slow func_fast}
set cts(port_window)           0.06
set cts(port_gain)             0.02
set cts(port_reach)            40.0
set cts(port_leaf_size)        12
set cts(port_tries)            3
set cts(port_leaf_slew)        0.18
set cts(port_delay_buffer)     sky130_fd_sc_hd__clkbuf_2

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Percent of each slew limit kept in hand by repair_design, since sign-off's
# extraction reads slews a few percent slower than the flow's
set repair(slew_margin)  15
# The same for capacitance: sign-off read 29.0 fF on an SRAM read-data pin
# that the flow had kept under its 27.56 fF limit
set repair(cap_margin)   10
# Farthest load of an SRAM output pin without a buffer beside the pin, in um
set repair(macro_load_distance) 40
set repair(macro_buffer)        sky130_fd_sc_hd__buf_2
set repair(setup_margin) 0.05
set repair(hold_margin)  0.08
set repair(passes)       5
# Area that setup repair may spend for 1% of the period, and its effort,
# in the 100 MHz grade alone. At 10.0 ns repair stopped 0.16 ns short with
# twice the cells' area free, since each further step cost more area than
# the default ratio allows. At 12.0 ns the flow with this repair and the
# traded chain ends left one data slew and 32 clock slews over sign-off's
# limits (run rel-12), so the 83.3 MHz grade keeps release 1.5's flow.
set repair(area_per_period) {}
set repair(effort)          {}
if {$grade_suffix eq "-100"} {
  set repair(area_per_period) 20
  set repair(effort)          high
}
# Cap on the buffers of hold repair, in percent
set repair(hold_buffers) 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set route(diode)         sky130_fd_sc_hd__diode_2
set route(ratio_margin)  30
# Antenna gate area given to every input pin of an SRAM, in um2
set route(sram_gate_area) 0.06
set route(drc_report)    $route_dir/drc.rpt
# Rounds of repair on extracted wires after detailed routing
set route(repair_rounds) 3
# Setup slack that those rounds aim for, in ns. At 10.0 ns the rounds
# stopped once the flow's extraction gave the base +0.05 ns, and on a
# trial of rel-30's 100 MHz placement sign-off then read +0.085 ns on the
# fill's write data into bank 7, against the grade's +0.10 ns: the two
# extractions differ by path. The 100 MHz grade aims at +0.12 ns.
if {![info exists route(setup_margin)]} {
  set route(setup_margin) [expr {$grade_suffix eq "-100" ? 0.12 : $repair(setup_margin)}]
}
# Leaf slew at ss on extracted wires above which a routed leaf is split and
# routed again, in the 100 MHz grade. Its base in run rel-19 had 6 clock
# pins at up to 169 ps at tt behind VRF leaves of 0.24 ns at ss, which the
# placement estimate at the clock stage had kept below 0.21 ns; a trial on
# rel-23's placement read 157.5 ps at tt in sign-off behind a leaf of
# 0.218 ns at ss by this extraction. The 83.3 MHz grade's leaves stayed
# within sign-off's limit in those runs.
set route(leaf_split_slew) {}
if {$grade_suffix eq "-100"} {
  set route(leaf_split_slew) 0.20
}
# The delay buffers that the clock stage gave early port registers (see
# cts(port_delay_buffer)) judged again on extracted wires, in the 100 MHz
# grade. Its base in run rel-23 kept them on registers whose leaves had come
# later than the placement estimate: u_ref_addr.s1_addr[4] stood 179 ps
# behind the register mean with its buffer and would stand 25 ps ahead
# without it, and the buffer of u_core.mem_rd[2] cost the instruction
# memory's gate enables the 0.22 ns by which they missed setup.
set route(port_delay_review) [expr {$grade_suffix eq "-100"}]
# Slew limit in ns to which the repairs on extracted wires hold every net,
# in the 100 MHz grade, in place of the constraints' 1.5 ns. Those repairs
# mend a net only where the flow's extraction reads its limit broken, and
# in runs rel-25 to rel-27 it read a register file net at 1.367 ns at ss
# where sign-off read 1.546 ns; 22 nets of rel-27's base read over 1.2 ns.
set route(routed_max_transition) [expr {$grade_suffix eq "-100" ? 1.25 : ""}]
# Repair rounds on extracted wires price every net exactly, in the
# 100 MHz grade. In run rel-25 a register file net routed round its way
# (0.29 pF of wire over 185 um) read 1.367 ns of slew at ss in the flow's
# final extraction and 1.545 ns at sign-off, over the 1.5 ns limit, while
# the repair rounds, which had priced it quickly, saw no pin over its
# limit with the margin.
set route(exact_extraction) [expr {$grade_suffix eq "-100"}]
# Guides of the clk trunk nets from a global route of the trunk alone (see
# route_trunk_alone), in the 83.3 MHz grade. With the full route the pin
# cell's net ran 221 um along the north read-bus strip (run rel-18). In the
# 100 MHz grade the detailed route did not converge with it (runs rel-16
# and rel-17). On rel-30's 100 MHz placement with the bank taps late and
# the rounds aiming at +0.12 ns it routed clean and passed the floorplan
# check, but sign-off's timing read +0.113 ns on the base and +0.091 ns on
# the change order (trials r12t, c100u), against +0.144 and +0.144 ns
# without it (r12, c100v), so it stays off there. A trial may set it
# through ME_SETTINGS.
if {![info exists route(trunk_alone)]} {
  set route(trunk_alone) [expr {$grade_suffix eq "" ? 1 : 0}]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fill only. Decap cells placed after routing can break spacing to
# the wires beside them.
set finish(fillers) {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2
                     sky130_fd_sc_hd__fill_1}

# ----------------------------------------------------------------------------
# Port register skew
# ----------------------------------------------------------------------------

# Largest distance of a port register's clock arrival from the mean, in
# percent of the period, without and with macros on port paths
set skew(limit_pct)       2.0
set skew(macro_limit_pct) 3.0
# Ports whose delays count from the mean clock arrival
set skew(ports)           {fill_* res_* reg_* scan_in* scan_out*}
# Every scene and clock that the report must find, each with registers and
# port registers
set skew(scenes)          {func_slow func_fast shift_slow shift_fast}
set skew(clocks)          {clk rclk}

# Clock arrival at a pin in a scene, midway between early and late, or an
# empty string where the clock does not reach it
proc clock_pin_arrival {pin clock scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach edge {r f} {
    set head "($clock ^) $edge "
    foreach line [split $text "\n"] {
      set line [string trim $line]
      if {[string first $head $line] != 0} continue
      lassign [split [lindex [string range $line [string length $head] end] 0] :] early late
      if {[string is double -strict $early] && [string is double -strict $late]} {
        return [expr {($early + $late) / 2.0}]
      }
    }
  }
  return ""
}

proc is_macro_pin {pin} {
  return [get_property [get_cells -of_objects $pin] is_macro]
}

proc is_clock_gate_master {master} {
  global place
  foreach pattern $place(clock_gate_cells) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Clock pins of the registers and macros that ports reach or are reached
# from, and apart from them the clock pins of the gates whose enables come
# from a port. Both are dicts from the pin's name to the pin.
proc port_register_pins {patterns} {
  set inputs  [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set port_pins {}
  set gate_pins {}
  foreach pin [get_fanout -from $inputs -endpoints_only] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    set cell [get_cells -of_objects $pin]
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      if {[is_clock_gate_master [get_property $cell ref_name]]} {
        dict set gate_pins [get_full_name $clock_pin] $clock_pin
      } else {
        dict set port_pins [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  foreach pin [get_fanin -to $outputs -startpoints_only] {
    if {[sta::Pin_is_top_level_port $pin]} continue
    dict set port_pins [get_full_name $pin] $pin
  }
  return [list $port_pins $gate_pins]
}

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

# Libraries of both corners, both modes and one scene for each pair
proc read_scenes {} {
  global corners mode_sdcs sram_masters
  set sram_libs [lmap master $sram_masters {sram_lib_copy $master}]
  foreach {corner lib} $corners {
    read_liberty $lib
  }
  foreach lib $sram_libs {
    read_liberty $lib
  }
  foreach {mode sdc} $mode_sdcs {
    read_sdc -mode $mode $sdc
  }
  foreach {mode sdc} $mode_sdcs {
    foreach {corner lib} $corners {
      define_scene ${mode}_$corner -mode $mode -liberty [concat $lib $sram_libs]
    }
  }
}

# One corner's libraries and the func mode in one scene, func_CORNER. With
# both corners loaded, a generated clock's latency mixes them.
proc read_corner_scene {odb_file corner} {
  global corners mode_sdcs sram_masters
  read_db $odb_file
  set libs [concat [dict get $corners $corner] [lmap master $sram_masters {sram_lib_copy $master}]]
  foreach lib $libs {
    read_liberty $lib
  }
  read_sdc -mode func [dict get $mode_sdcs func]
  define_scene func_$corner -mode func -liberty $libs
  return func_$corner
}

# Read the constraints again once the tree stands, so that the port delays
# count from the registers' mean arrival
proc read_built_constraints {} {
  global mode_sdcs
  set ::clock_tree_built 1
  foreach {mode sdc} $mode_sdcs {
    read_sdc -mode $mode $sdc
  }
}

# ----------------------------------------------------------------------------
# Checks and reports
# ----------------------------------------------------------------------------

# Timing of the open final/final.odb: the constraints of the built tree,
# propagated clocks and the extracted parasitics of every scene
proc read_final_timing {} {
  global final_dir mode_sdcs rc_rules
  read_built_constraints
  set_propagated_clock [all_clocks]
  foreach {corner rules} $rc_rules {
    foreach {mode sdc} $mode_sdcs {
      read_spef -corner ${mode}_$corner $final_dir/final_$corner.spef
    }
  }
}

# One failure of a check, printed and counted in the global failures
proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# ----------------------------------------------------------------------------
# Hooks
# ----------------------------------------------------------------------------

# Plain OpenROAD defaults. The make include names a file of the layout tool's
# own commands in ME_LAYOUT_HOOKS, which replaces them.
proc hook_keep_port_buffers {} {
}

proc hook_repair_design_held {args} {
  repair_design {*}$args
}

proc hook_extraction_rules {rules} {
}

proc hook_repair_effort {area_per_period effort} {
}

proc hook_repair_setup {margin passes} {
  repair_timing -setup -setup_margin $margin -max_passes $passes
}

# Without the tool's repair on extracted wires, the routed design is
# extracted and its timing only reported.
proc hook_repair_routed {rounds setup_margin hold_margin rules slew_margin cap_margin {exact 0}} {
  extract_parasitics -ext_model_file $rules
  report_worst_slack -max
  report_worst_slack -min
}

proc hook_repair_routed_limits {rounds rules slew_margin cap_margin} {
  extract_parasitics -ext_model_file $rules
}

if {[info exists ::env(ME_LAYOUT_HOOKS)]} {
  source $::env(ME_LAYOUT_HOOKS)
}

proc open_routing_stage {odb_file} {
  global place platform_dir rc_rules
  read_db $odb_file
  read_scenes
  source $platform_dir/setRC.tcl
  # Estimates follow the kit's slow extraction rules from here on
  hook_extraction_rules [dict get $rc_rules slow]
  set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
  set_dont_use $place(dont_use)
}

# The timer gives nets under case analysis no slew, so repairs leave the
# scan_en and test_mode trees alone. The mode pins are freed while
# repair_design runs, and the constraints are read again after it.
proc repair_held_nets {args} {
  global mode_sdcs
  foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  hook_repair_design_held {*}$args
  foreach {mode sdc} $mode_sdcs {
    read_sdc -mode $mode $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode func
}

# The routed repair sees the held trees without slew as well, so they are
# repaired once more on extracted wires with the mode pins freed. In run
# rel-16 sign-off read 1.89 ns on a test_mode branch and 1.51 ns on scan_en
# pins that the routed repair had passed.
proc repair_routed_held_nets {rounds rules slew_margin cap_margin} {
  global mode_sdcs
  foreach {mode sdc} $mode_sdcs {
    set_mode $mode
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  set_mode func
  hook_repair_routed_limits $rounds $rules $slew_margin $cap_margin
  foreach {mode sdc} $mode_sdcs {
    read_sdc -mode $mode $sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# SRAM read-data pins drive at most 27.56 fF. A load placed farther than
# the given distance from its pin gets a buffer beside the pin, because
# sign-off read 28.9 fF on such a net that the flow's repair left alone.
proc buffer_macro_outputs {distance master_name} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {round($distance * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || $net eq "" || ![$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found pin_x pin_y
      set far 0
      foreach load [$net getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set box [[$load getInst] getBBox]
        set load_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set load_y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($load_x - $pin_x) + abs($load_y - $pin_y) > $limit} {
          set far 1
        }
      }
      if {!$far} {
        continue
      }
      set name macro_out_[incr count]
      set buffer [odb::dbInst_create $block $master $name]
      set pin_net [odb::dbNet_create $block ${name}_net]
      $iterm disconnect
      $iterm connect $pin_net
      [$buffer findITerm A] connect $pin_net
      [$buffer findITerm X] connect $net
      $buffer setLocation $pin_x $pin_y
      $buffer setPlacementStatus PLACED
    }
  }
  global_connect
  puts "Macro outputs: $count buffers beside their pins"
}

# Markers in a report of the router's checker
proc count_markers {report} {
  set count 0
  if {[file exists $report]} {
    set handle [open $report r]
    while {[gets $handle line] >= 0} {
      if {[string match "violation type:*" [string trim $line]]} {
        incr count
      }
    }
    close $handle
  }
  return $count
}

# ----------------------------------------------------------------------------
# Clock cells
# ----------------------------------------------------------------------------

proc cell_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Groups come from halving a set along the longer side of its box until
# each holds no more than the limit and spans no more than span um.
proc split_groups {members limit {span 1e9}} {
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] == 1 || ([llength $members] <= $limit && max($width, $height) <= $span)} {
    return [list $members]
  }
  set wide [expr {$width >= $height}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
         [split_groups [lrange $sorted $half end] $limit $span]
}

proc group_center {group} {
  list [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}] \
       [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 2}]] / [llength $group]}]
}

proc net_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew]} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# New clock buffer at x, y driving a new net of its name with _out added.
# A net never takes a cell's own name, which the netlist readers of
# sign-off refuse.
proc clock_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

# A point inside a soft blockage (the change order's area, a macro pin gap),
# grown by clearance um, moves to the nearest side of that box. Returns x y.
# A cell placed at the point has its lower left corner there, so the
# clearance exceeds the width of a clkbuf_16 (9.66 um).
proc outside_soft_blockages {x y {clearance 12.0}} {
  foreach blockage [$::block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    set x0 [expr {[$box xMin] / double($::dbu) - $clearance}]
    set y0 [expr {[$box yMin] / double($::dbu) - $clearance}]
    set x1 [expr {[$box xMax] / double($::dbu) + $clearance}]
    set y1 [expr {[$box yMax] / double($::dbu) + $clearance}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $sides] 0] distance x y
  }
  return [list $x $y]
}

# Leaves of registers alone over limit ns of slew in the present parasitics
# get a second buffer of their driver's size for half of their registers,
# along the longer side of their box. With relocate set, the driver moves
# to the middle of the half that it keeps. Returns the number of leaves
# split, the nets that changed and the cells that moved or were added.
proc split_long_leaves {limit {suffix split} {relocate 0}} {
  set cells {}
  set changed {}
  set splits 0
  set names [lsearch -all -inline -glob [lmap inst [$::block getInsts] {$inst getName}] clkbuf_*]
  foreach name $names {
    set inst [$::block findInst $name]
    set net [[$inst findITerm X] getNet]
    set members {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] || [$master getType] eq "CORE_ANTENNACELL"} continue
      if {![$master isSequential] || [is_clock_gate_master [$master getName]]} {
        set members {}
        break
      }
      lassign [cell_center [$iterm getInst]] x y
      lappend members [list $iterm $x $y]
    }
    if {[llength $members] < 2} continue
    set slew [net_slew $net]
    if {$slew <= $limit} continue
    lassign [split_groups $members [expr {([llength $members] + 1) / 2}]] kept moved
    lassign [outside_soft_blockages {*}[group_center $moved]] x y
    set split [clock_buffer ${name}_$suffix [[$inst getMaster] getName] $x $y]
    set input [[$inst findITerm A] getNet]
    [$split findITerm A] connect $input
    foreach member $moved {
      [lindex $member 0] connect [[$split findITerm X] getNet]
    }
    lappend cells $split
    if {$relocate} {
      lassign [outside_soft_blockages {*}[group_center $kept]] x y
      $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
      lappend cells $inst
    }
    puts [format "Leaf %s: %.3f ns at ss, %d of its %d registers moved to %s" [$net getName] $slew \
            [llength $moved] [llength $members] [$split getName]]
    lappend changed $net [[$split findITerm X] getNet] $input
    incr splits
  }
  global_connect
  return [list $splits [lsort -unique $changed] $cells]
}

# Detailed placement that moves the given cells alone: every other placed
# cell is locked meanwhile and placed again after it
proc place_only {movable} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Mean clock arrival at the registers of clk in a scene, macros left out,
# as the port register skew report takes it
proc register_mean_arrival {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[is_macro_pin $pin]} continue
    set arrival [clock_pin_arrival $pin clk $scene]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# Each port register delay buffer of the clock stage (NAME_clock_delay,
# driving the clock pin of register NAME alone) goes where the register
# without it stands nearer the register mean in the scene, and its inputs
# keep setup_margin ns of setup slack once the buffer's delay is taken off.
# The register's clock pin then joins the buffer's input net. Returns the
# number of buffers removed and the nets that changed.
proc review_port_delays {scene setup_margin} {
  set block [ord::get_db_block]
  set mean [register_mean_arrival $scene]
  if {$mean eq ""} {
    error "review_port_delays: no register arrival in $scene"
  }
  set removed 0
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match *_clock_delay $name]} continue
    set out  [[$inst findITerm X] getNet]
    set leaf [[$inst findITerm A] getNet]
    if {$out eq "NULL" || $leaf eq "NULL"} continue
    set sinks [lsearch -all -inline -not -exact [$out getITerms] [$inst findITerm X]]
    if {[llength $sinks] != 1 || [llength [$out getBTerms]]} {
      puts "Port register delay $name: [llength $sinks] loads, kept"
      continue
    }
    set clock_iterm [lindex $sinks 0]
    set reg [[$clock_iterm getInst] getName]
    set clock_pin  [get_pins "$reg/[[$clock_iterm getMTerm] getName]"]
    set buffer_pin [get_pins "$name/A"]
    set with    [expr {[clock_pin_arrival $clock_pin clk $scene] - $mean}]
    set without [expr {[clock_pin_arrival $buffer_pin clk $scene] - $mean}]
    set delay   [expr {$with - $without}]
    set inputs  [get_pins -of_objects [get_cells $reg] -filter "direction == input"]
    set paths   [find_timing_paths -to $inputs -path_delay max -scene $scene]
    set slack   [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
    set verdict kept
    if {abs($without) < abs($with) && $slack - $delay >= $setup_margin} {
      $clock_iterm disconnect
      $clock_iterm connect $leaf
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out
      lappend changed $leaf
      incr removed
      set verdict removed
    }
    puts [format "Port register delay %s: %+.0f ps with, %+.0f ps without, input slack %.3f ns, %s" \
            $reg [expr {$with * 1000}] [expr {$without * 1000}] $slack $verdict]
  }
  return [list $removed [lsort -unique $changed]]
}

proc report_scenes {title} {
  puts "Slack $title"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts [format "  %-11s setup %8.3f  hold %8.3f" $scene \
      [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]]
  }
  report_tns -max
}

# ----------------------------------------------------------------------------
# SRAM antenna values
# ----------------------------------------------------------------------------

# The SRAM LEFs state no gate area, so the antenna check cannot see the
# gates behind their inputs. A run-time copy gives every input pin one, and
# the database's masters take it from that copy.
proc sram_lef_copy {master} {
  global sram_dir views_dir route
  set source $sram_dir/lef/$master.lef
  set copy   $views_dir/$master.lef
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir $views_dir
    set in  [open $source r]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      puts $out $line
      if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        puts $out "      ANTENNAGATEAREA $route(sram_gate_area) ;"
      }
    }
    close $in
    close $out
  }
  return $copy
}

# The clk trunk nets: the port net and the output net of every clk_trunk_*
# cell, as the floorplan check finds them
proc trunk_net_list {block} {
  set nets [list [[$block findBTerm clk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
      set output [$inst findITerm X]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# Guides for the trunk nets from a global route of the trunk alone. In the
# full route their guides follow the congestion of the datapath block into
# the keep-out margins that the floorplan check holds them to (trial
# g100-tw3 on the 100 MHz base of rel-14). Every other net keeps the guides
# of the full route: it is held as special while the trunk is routed, and
# its guides are written back.
proc route_trunk_alone {} {
  global route
  set block [ord::get_db_block]
  set trunk [trunk_net_list $block]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $trunk $net] >= 0} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
                        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    lappend held $net $guides
    $net setSpecial
  }
  global_route -congestion_iterations $route(iterations)
  foreach {net guides} $held {
    $net clearSpecial
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
  puts "Trunk: [llength $trunk] nets guided by a route of the trunk alone, [expr {[llength $held] / 2}] nets kept their guides"
}

proc load_sram_antennas {} {
  global sram_masters
  set db [ord::get_db]
  set pins 0
  foreach name $sram_masters {
    set master [$db findMaster $name]
    set handle [open [sram_lef_copy $name] r]
    set pin ""
    while {[gets $handle line] >= 0} {
      if {[regexp {^\s*PIN\s+(\S+)} $line -> found]} {
        set pin $found
      } elseif {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.]+)} $line -> area] && $pin ne ""} {
        set mterm [$master findMTerm $pin]
        if {![$mterm hasDefaultAntennaModel]} {
          [$mterm createDefaultAntennaModel] addGateAreaEntry $area
          incr pins
        }
      }
    }
    close $handle
  }
  puts "SRAM antenna gate area on $pins pins"
}
