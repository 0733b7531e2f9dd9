# ============================================================================
# func.sdc : functional-mode constraints
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# The core period is the speed grade's: 12.0 ns (83.3 MHz) unless a grade's
# own file (func-100.sdc) sets ::me_grade_period and reads this one. The
# crossing and reset bounds of common.tcl follow it.
set ::me_period [expr {[info exists ::me_grade_period] ? $::me_grade_period : 12.0}]
create_clock -name clk  -period $::me_period [get_ports clk]
create_clock -name rclk -period 50.0 [get_ports rclk]

set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_clock_uncertainty -setup 1.5  [get_clocks rclk]
set_clock_uncertainty -hold  0.05 [get_clocks rclk]

# ----------------------------------------------------------------------------
# Mode pins
# ----------------------------------------------------------------------------
# Functional operation keeps the scan muxes, the reset bypass and the
# macro select override switched off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] common.tcl]

# ----------------------------------------------------------------------------
# Scan ports
# ----------------------------------------------------------------------------
# The tester reads scan_out only while shifting, so 3.0 ns, a quarter of the
# 83.3 MHz period, is left outside in every grade, as in shift mode
scan_budget 3.0
