# ============================================================================
# shift.sdc : scan shift constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Shift runs at 25 MHz in every speed grade. The crossing and reset bounds
# of common.tcl follow the grade's core period: 12.0 ns unless a grade's
# own file (shift-100.sdc) sets ::me_grade_period and reads this one.
set ::me_period [expr {[info exists ::me_grade_period] ? $::me_grade_period : 12.0}]
create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name rclk -period 40.0 [get_ports rclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.5  [get_clocks rclk]
set_clock_uncertainty -hold  0.05 [get_clocks rclk]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Shift selects the scan inputs of every flop, opens the clock gates and
# lets the reset pins drive the resets directly.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] common.tcl]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
scan_budget 10.0
