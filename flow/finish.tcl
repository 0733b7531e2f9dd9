# ============================================================================
# finish.tcl : fill, extraction, final reports and outputs
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set_thread_count $route(threads)
open_routing_stage $route_dir/8_route.odb
read_built_constraints
set_propagated_clock [all_clocks]
load_sram_antennas

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

filler_placement $finish(fillers)
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

# Written before extraction, which drops the router's patches
file mkdir $final_dir
write_db  $final_dir/final.odb
write_def $final_dir/final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} [$master getName]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/final.v

# ----------------------------------------------------------------------------
# Checks of the routed design
# ----------------------------------------------------------------------------

set report_file $final_dir/reports.txt
detailed_route -check_only -output_drc $final_dir/drc.rpt
set violations [count_markers $final_dir/drc.rpt]
set antennas   [check_antennas -report_file $final_dir/antenna.rpt]

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------

# The kit's rules at both extremes, max RC for the slow corner and min RC for
# the fast one
foreach {corner rules} $rc_rules {
  extract_parasitics -ext_model_file $rules
  write_spef $final_dir/final_$corner.spef
}
foreach {corner rules} $rc_rules {
  foreach {mode sdc} $mode_sdcs {
    read_spef -corner ${mode}_$corner $final_dir/final_$corner.spef
  }
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc final_reports {} {
  global violations antennas
  report_scenes "extracted"
  foreach scene {func_slow func_fast shift_slow shift_fast} {
    puts "Worst setup path, $scene"
    report_checks -path_delay max -scene $scene -format full_clock_expanded
    puts "Worst hold path, $scene"
    report_checks -path_delay min -scene $scene
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_clock_latency -digits 3
  report_design_area
  puts "Router violations: $violations"
  puts "Antenna violations: $antennas"
}
sta::with_output_to_variable summary {final_reports}
set handle [open $report_file w]
puts $handle $summary
close $handle
puts $summary

set port_skew_loaded 1
source $flow_dir/skew_report.tcl
