# ============================================================================
# cts.tcl : clock trees, timing repair, legalization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set_thread_count $route(threads)
open_routing_stage $place_dir/5_place.odb
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {pattern sites} $place(padding) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

report_scenes "at placement, ideal clocks"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which later repairs keep
hook_keep_port_buffers
buffer_ports -inputs -outputs
buffer_macro_outputs $repair(macro_load_distance) $repair(macro_buffer)
repair_held_nets -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree for each clock. Flops and clock gates are sinks of the same
# tree. The flops behind a gate get a subtree of its output, and a gate in
# front of an SRAM port drives the clock pin alone. Gated branches are
# balanced against the rest only coarsely.
clock_tree_synthesis \
  -buf_list $cts(buffers) \
  -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_span) \
  -max_skew $cts(max_skew)

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -digits 3
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Port budgets on the tree
# ----------------------------------------------------------------------------

read_built_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

hook_repair_setup $repair(setup_margin) $repair(passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $cts_dir 6_cts
