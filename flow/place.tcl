# ============================================================================
# place.tcl : global placement, scan stitching, repair, legalization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $place(threads)
open_stage $floorplan_dir/3_scan_insert.odb

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place(density) -random_seed $place(seed)
source $flow_dir/scan_stitch.tcl
write_stage $place_dir 4_global_stitched

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place(density) -random_seed $place(seed)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_stage $place_dir 5_place
