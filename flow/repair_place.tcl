# ============================================================================
# repair_place.tcl : setup repair on the legal placement
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $place(threads)
open_stage $place_dir/4_detail_place.odb
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {pattern sites} $place(padding) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

report_worst_slack -max
report_tns -max

# ----------------------------------------------------------------------------
# Setup repair at the slow corner
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes)
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max

write_stage $place_dir 5_place
