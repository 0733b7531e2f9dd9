# ============================================================================
# eco_timing.tcl : slack of the read-row wrap paths
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set report_file $::env(ME_REPORT)

set_thread_count $route(threads)
read_db $final_dir/final.odb
read_scenes
source $platform_dir/setRC.tcl
read_final_timing

# ----------------------------------------------------------------------------
# Start and end points
# ----------------------------------------------------------------------------

# The S1 row registers, and the window depth registers where they exist
set row_clocks   [get_pins -quiet u_ref_addr.s1_addr*/CLK]
set depth_clocks [get_pins -quiet u_regs.ring_depth*/CLK]
set starts       [concat $row_clocks $depth_clocks]
set bank_pins    [get_pins -quiet g_bank*.u_macro/addr1*]
set core_pins    [get_pins -quiet u_core.*/D]
set stage_pins   [get_pins -quiet u_ref_addr.*/D]
set fill_pins    [get_pins -quiet u_fill.*/D]

proc paths {title args} {
  puts "$title"
  report_checks {*}$args -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
}

proc wrap_reports {} {
  global starts depth_clocks bank_pins core_pins stage_pins fill_pins
  report_scenes "extracted"
  puts "Worst setup path from the S1 row and depth registers, func_slow"
  report_checks -path_delay max -scene func_slow -from $starts -format full -fields {cap slew fanout} -digits 3
  paths "Setup into the bank read addresses, func_slow" -path_delay max -scene func_slow -from $starts -to $bank_pins
  paths "Setup into the core (stall), func_slow" -path_delay max -scene func_slow -from $starts -to $core_pins
  paths "Setup into the SAD issue stages (hold), func_slow" -path_delay max -scene func_slow -from $starts -to $stage_pins
  paths "Setup into the fill buffer (collision), func_slow" -path_delay max -scene func_slow -from $starts -to $fill_pins
  puts "Worst hold path from the S1 row and depth registers, func_fast"
  report_checks -path_delay min -scene func_fast -from $starts -format full -digits 3
  paths "Hold from the S1 row and depth registers, func_fast" -path_delay min -scene func_fast -from $starts
  if {[llength $depth_clocks] > 0} {
    paths "Hold into the depth registers, func_fast" -path_delay min -scene func_fast \
      -to [get_pins u_regs.ring_depth*/D]
  }
}

sta::with_output_to_variable summary {wrap_reports}
file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle $summary
close $handle
puts $summary
