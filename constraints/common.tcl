# ============================================================================
# common.tcl : constraints common to the func and shift modes
# ============================================================================

# ----------------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# The library's own limit. The SRAM address and mask pins carry a 0.04 ns
# limit that no cell meets, so the flow reads a copy of their view that
# holds them to 0.75 ns instead.
set_max_transition 1.5 [current_design]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

proc port_budget {clock delay patterns} {
  set outside [at_mean_arrival $clock]
  set inputs  [get_ports -filter "direction == input"  $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay  {*}$outside -max $delay $inputs
  set_input_delay  {*}$outside -min 0.0    $inputs
  set_output_delay {*}$outside -max $delay $outputs
  set_output_delay {*}$outside -min 0.0    $outputs
}

# Scan chains 0 to 7 shift on clk and chain 8 on rclk
proc scan_budget {delay} {
  for {set chain 0} {$chain < 9} {incr chain} {
    set clock [expr {$chain < 8 ? "clk" : "rclk"}]
    port_budget $clock $delay [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
  }
}

# Fill port (west), result port (east), register port (south)
port_budget clk  5.4  fill_*
port_budget clk  4.8  res_*
port_budget rclk 20.0 reg_*

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# The raw resets have no clock. Each enters a synchronizer on its own clock
# (three flops for rst_n, two for rrst_n), or drives its domain's resets
# directly in test mode, and is bounded to one core period with no hold
# check.
set_max_delay $::me_period -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold                     -from [get_ports {rst_n rrst_n}]

# ----------------------------------------------------------------------------
# Clock domain crossings
# ----------------------------------------------------------------------------
# clk and rclk are asynchronous. The register handshake levels cross through
# two-flop synchronizers and the captured request and read data are held
# while they cross, so every path between the domains is bounded to one core
# period and has no hold check.
set_max_delay $::me_period -ignore_clock_latency -from [get_clocks rclk] -to [get_clocks clk]
set_max_delay $::me_period -ignore_clock_latency -from [get_clocks clk]  -to [get_clocks rclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks rclk]
