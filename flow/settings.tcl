# ============================================================================
# settings.tcl : layout settings by stage, libraries and paths
# ============================================================================

set flow_dir     [file dirname [file normalize [info script]]]
set project_dir  [file dirname $flow_dir]
set design_top   innsbruck_me

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

# Development runs point these at a scratch netlist and folder.
if {[info exists ::env(ME_NETLIST)]} {
  set netlist_file $::env(ME_NETLIST)
} else {
  set netlist_file $project_dir/build/$design_top/synth/netlist.v
}
if {[info exists ::env(ME_BUILD)]} {
  set build_dir $::env(ME_BUILD)
} else {
  set build_dir $project_dir/build/$design_top
}
# Speed grade: ME_GRADE empty for 83.3 MHz, or 100 for the 100 MHz grade,
# whose constraints are constraints/func-100.sdc and shift-100.sdc
set grade_suffix ""
if {[info exists ::env(ME_GRADE)] && $::env(ME_GRADE) ne ""} {
  set grade_suffix -$::env(ME_GRADE)
}
if {[info exists ::env(ME_SDC)]} {
  set sdc_file $::env(ME_SDC)
} else {
  set sdc_file $project_dir/constraints/func$grade_suffix.sdc
}

set floorplan_dir $build_dir/floorplan
set place_dir     $build_dir/place
set report_dir    $build_dir/reports

set platform_dir  $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_dir      $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef      $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef      $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set slow_lib      $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib

set ref_master    sky130_sram_1kbyte_1rw1r_32x256_8
set mem_master    sky130_sram_2kbyte_1rw1r_32x512_8
set sram_masters  [list $ref_master $mem_master]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set fp(utilization)     0.46
set fp(aspect)          1.5
# The die is the largest that the rules below ask for:
#   utilization   cells at fp(utilization) of the free core (2040 x 1360 um)
#   fit           the north row of four banks beside the keep-out (2207 x 1472 um)
#   height        fp(die_height) at fp(aspect)
# The height is the smallest die of the arrangement that routed with no
# overflow and met timing with margin. The 46% die has less routing capacity
# on met1 to met4 than the design needs. At 2207 um setup missed by 3.3 ns at
# global route through detours, 2250 um missed by 0.10 ns at sign-off, and
# 2280 um routed with +0.21 ns.
set fp(outline)         {utilization fit height}
set fp(die_height)      1520.0
set fp(core_margin)     {2.76 2.72}
# Planned cell area of the first synthesis. A netlist under a tenth of it
# is not the design and stops the floorplan.
set fp(planned_area)    290000.0
set fp(site)            unithd

set fp(keepout_size)    200.0
set fp(outer_channel)   25.0
set fp(west_channel)    25.0
set fp(band_channel)    30.0
set fp(read_gap)        10.0
set fp(write_gap)       15.0
set fp(channel_width)   35.0
set fp(grid_pitch)      6.9
set fp(grid_offset)     0.8
set fp(row_min_width)   16.0
set fp(sparse_size)     40.0
# Density caps in percent during global placement (0 for none) for the
# strips beside the end memories and the pockets east of the macro rows
set fp(strip_density)   {west_low 35 west_high 35 east_low 10 east_high 10}
set fp(pocket_density)  {south_east 10 north_east 1}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Orientation and the side of the read port (dout1) of each macro. The banks
# stand in two rows of four with their read ports facing the band between
# the rows, the memories at the band's ends.
set fp(macros) {
  bank0  R0    north
  bank2  MY    north
  bank4  R0    north
  bank6  MY    north
  bank1  MX    south
  bank3  R180  south
  bank5  MX    south
  bank7  R180  south
  imem   R0    north
  dmem   R0    north
}

set fp(west_pins)  {fill_* clk rst_n scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                    scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_out[0]
                    scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                    scan_out[6] scan_out[7] scan_en test_mode}
set fp(result_pins) {res_*}
set fp(register_pins) {reg_* rclk rrst_n scan_in[8] scan_out[8]}
# The fill port enters on the west edge, the result port on the east edge
# and the register port on the south edge, as the specification places them.
# The result and register pins use the pocket east of the south row, so their
# small front ends sit there and draw no core logic into the strips beside
# the data memory.
set fp(pin_edges)  {west_pins west result_pins east register_pins south}
# Span of the edge for each group: band, band_low, band_high, pocket (east
# or west edge) or south_pocket (south edge)
set fp(pin_spans)  {west_pins band result_pins pocket register_pins south_pocket}
set fp(pin_hor_layer) met3
set fp(pin_ver_layer) met2
set fp(pin_min_tracks) 2

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set pdn(power_net)    VDD
set pdn(ground_net)   VSS
set pdn(rail_width)   0.48
set pdn(met4_width)   1.6
set pdn(met4_pitch)   27.14
set pdn(met4_offset)  3.0
set pdn(met4_spacing) 2.0
set pdn(met5_width)   1.6
set pdn(met5_pitch)   27.2
set pdn(met5_offset)  13.6
set pdn(macro_halo)   2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan(clk_chains)  8
set scan(clk_port)    clk
set scan(rclk_port)   rclk
set scan(rclk_chain)  8
set scan(sync_first)  {*stage1*}
# A chain without two free flops for its ends trades for them. Placement
# can put a whole chain in the vector register file, whose gated ends then
# stand hundreds of ps from the register mean at the scan ports.
set scan(trade_ends)  1

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Cluster contents: kind, cell, count. Gates are of drive 2.
set spare(cells) {
  inv    sky130_fd_sc_hd__inv_2     2
  nand2  sky130_fd_sc_hd__nand2_2   2
  nor2   sky130_fd_sc_hd__nor2_2    2
  aoi21  sky130_fd_sc_hd__a21oi_2   1
  oai21  sky130_fd_sc_hd__o21ai_2   1
  mux2   sky130_fd_sc_hd__mux2_2    1
  xor2   sky130_fd_sc_hd__xor2_2    1
  buf    sky130_fd_sc_hd__buf_4     1
  dff    sky130_fd_sc_hd__sdfrtp_2  1
}
set spare(tie)          sky130_fd_sc_hd__conb_1
set spare(clock_port)   clk
# Two flops on the register-port clock beside the pins of its logic, named
# with the prefix below and tied through a tie cell of their own
set spare(port_cells)   {dff sky130_fd_sc_hd__sdfrtp_2 2}
set spare(port_clock)   rclk
set spare(port_logic)   u_regport.*
set spare(port_prefix)  spare_rclk
# One cluster per grid square of standard-cell area, and a finer grid over
# the boxes of the modules most likely to change
set spare(grid_pitch)   150.0
set spare(module_pitch) 100.0
set spare(merge)        50.0
set spare(search)       75.0
# Flop boxes (10th to 90th percentile) of the modules in the layout of
# release 1.1, in um: module, instance pattern, x0 y0 x1 y1
set spare(modules) {
  me_core     u_core.*      998  465 1498  900
  me_regs     u_regs.*     1979  234 2210  503
  me_result   u_result.*   1488  452 1619  528
  me_ref_addr u_ref_addr.*  750  435 1293  672
  me_tracker  u_tracker.*   731  468  853  522
  me_fill     u_fill.*       30  500  478  533
}
# Kept clear beyond the soft blockages of the floorplan (macro pin gaps and
# the low-density area): the strips of the reference read buses along both
# bank rows, and the aligner's output fan-out, in um from the band's edges
# and as a box. Clusters keep spare(clearance) from every such area.
set spare(read_strip)   60.0
set spare(align_box)    {730 720 1160 830}
set spare(clearance)    5.0

# ----------------------------------------------------------------------------
# Placement and routing layers
# ----------------------------------------------------------------------------

set place(threads)       8
if {[info exists ::env(ME_THREADS)]} {
  set place(threads) $::env(ME_THREADS)
}
set place(seed)          7
set place(density)       0.60
set place(tap_master)    sky130_fd_sc_hd__tapvpwrvgnd_1
set place(tap_distance)  14
# Timing-driven placement keeps its buffers and sizes while the placement
# overflow is at or under this share.
set place(timing_repair_overflow) 1.0
set place(global_options) {}
# Setup repair after legalization, bounded in passes
set place(setup_margin)  0.0
set place(repair_passes) 5
# Clock gate cells, placed by query before legalization. A macro port gate
# stands this far outside the macro edge that holds the clock pin it drives.
set place(clock_gate_cells) {sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__dlclkp_*}
set place(gate_pin_gap)     1.0
# Sites kept free on each side of the cells of a pattern. The vector
# register file packed to 70% in tiles beside the data memory and held most
# of the global-route overflow, so its cells get one site each side.
set place(padding) {u_vrf.* 1}
# Module regions: name, type, boxes in um, instance patterns
set place(regions) {}
# Signals stay on met1 to met4; met5 carries power only.
set place(signal_layers) met1-met4
set place(clock_layers)  met3-met4
# Global routing leaves this share of each layer to the detailed router.
set route(adjustment) {met1 0.45 met2 0.35 met3 0.1 met4 0.1}
set route(iterations) 50

# and2_0 beside a buffer broke npc.2 in the routed GDS, so repair may not
# size down to it either.
set place(dont_use) {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
  sky130_fd_sc_hd__and2_0
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The SRAM views carry a 0.04 ns slew limit on address and mask pins that no
# cell meets. Read a copy that holds them to 0.75 ns, half the cells' limit.
# The Makefile writes the same copy for synthesis.
proc sram_lib_copy {master} {
  global sram_dir build_dir
  set source $sram_dir/lib/${master}_TT_1p8V_25C.lib
  set copy   $build_dir/views/${master}_TT_1p8V_25C.lib
  if {![file exists $copy] || [file mtime $copy] < [file mtime $source]} {
    file mkdir [file dirname $copy]
    set in  [open $source r]
    set out [open $copy w]
    while {[gets $in line] >= 0} {
      regsub {max_transition *: *0\.04 *;} $line {max_transition : 0.75 ;} line
      puts $out $line
    }
    close $in
    close $out
  }
  return $copy
}

proc read_physical {} {
  global tech_lef cell_lef sram_dir sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef $sram_dir/lef/$master.lef
  }
}

proc read_timing {} {
  global slow_lib sram_masters platform_dir place
  read_liberty $slow_lib
  foreach master $sram_masters {
    read_liberty [sram_lib_copy $master]
  }
  set_dont_use $place(dont_use)
}

# Open a saved stage with libraries, constraints and wire values
proc open_stage {odb_file} {
  global sdc_file platform_dir place
  read_db $odb_file
  read_timing
  if {[file exists $sdc_file]} {
    read_sdc $sdc_file
  } else {
    puts "WARNING: no constraints at $sdc_file"
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
}

proc write_stage {dir name} {
  file mkdir $dir
  write_db  $dir/$name.odb
  write_def $dir/$name.def
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# Both grades place their pins from the table of the released 83.3 MHz
# base, so that a change of the netlist leaves the block's slot as it is
set fp(pin_table) $project_dir/flow/pins.tcl

# ----------------------------------------------------------------------------
# Trial overrides
# ----------------------------------------------------------------------------

# A trial run can name a Tcl file that changes the settings above.
if {[info exists ::env(ME_SETTINGS)]} {
  source $::env(ME_SETTINGS)
}
