# ============================================================================
# route.tcl : global route, antenna repair, detailed route
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set_thread_count $route(threads)
open_routing_stage $cts_dir/6_cts.odb
read_built_constraints
set_propagated_clock [all_clocks]
load_sram_antennas

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {pattern sites} $place(padding) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

foreach {layer share} $route(adjustment) {
  set_global_routing_layer_adjustment $layer $share
}

# A route that still overflows is saved for inspection, and the stage stops
# there without detailed routing.
file mkdir $route_dir
if {[catch {global_route -congestion_iterations $route(iterations) \
              -congestion_report_file $route_dir/congestion.rpt} message]} {
  puts "Global route failed: $message"
  global_route -allow_congestion -congestion_iterations $route(iterations) \
    -congestion_report_file $route_dir/congestion.rpt
  write_stage $route_dir 7_global_route_overflow
  exit 1
}

estimate_parasitics -global_routing
report_scenes "at global route"

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_held_nets -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
if {$repair(effort) ne ""} {
  hook_repair_effort $repair(area_per_period) $repair(effort)
}
hook_repair_setup $repair(setup_margin) $repair(passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_scenes "after repair at global route"

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

repair_antennas $route(diode) -ratio_margin $route(ratio_margin)
check_placement -verbose
puts "Antenna violations after repair: [check_antennas]"

if {$route(trunk_alone)} {
  route_trunk_alone
}

write_stage $route_dir 7_global_route

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $route(drc_report) -verbose 1

# ----------------------------------------------------------------------------
# Timing repair on extracted wires
# ----------------------------------------------------------------------------

if {$route(routed_max_transition) ne ""} {
  set_max_transition $route(routed_max_transition) [current_design]
}
hook_repair_routed $route(repair_rounds) $route(setup_margin) $repair(hold_margin) \
  [dict get $rc_rules slow] $repair(slew_margin) $repair(cap_margin) \
  $route(exact_extraction)
repair_routed_held_nets 2 [dict get $rc_rules slow] $repair(slew_margin) $repair(cap_margin)

# ----------------------------------------------------------------------------
# Port register delays and long clock leaves on extracted wires
# ----------------------------------------------------------------------------

# Only the split leaves' buffers move, and only the nets that changed are
# routed again
if {$route(leaf_split_slew) ne "" || $route(port_delay_review)} {
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  extract_parasitics -ext_model_file [dict get $rc_rules slow]
  write_spef $route_dir/leaves_slow.spef
  foreach {mode sdc} $mode_sdcs {
    read_spef -corner ${mode}_slow $route_dir/leaves_slow.spef
  }

  global_route -start_incremental
  set changed {}
  set removed 0
  if {$route(port_delay_review)} {
    lassign [review_port_delays func_slow $repair(setup_margin)] removed review_nets
    puts "Port register delays removed: $removed"
    lappend changed {*}$review_nets
  }
  set splits 0
  if {$route(leaf_split_slew) ne ""} {
    lassign [split_long_leaves $route(leaf_split_slew) split_routed 1] splits split_nets movable
    puts "Routed leaves split: $splits"
    lappend changed {*}$split_nets
  }
  if {$splits > 0} {
    place_only $movable
  }
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental

  if {$splits + $removed > 0} {
    detailed_route -output_drc $route(drc_report) -verbose 1
    hook_repair_routed $route(repair_rounds) $route(setup_margin) $repair(hold_margin) \
      [dict get $rc_rules slow] $repair(slew_margin) $repair(cap_margin) \
      $route(exact_extraction)
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $route(drc_report)
puts "Router violations: [count_markers $route(drc_report)]"
puts "Antenna violations: [check_antennas]"

write_stage $route_dir 8_route
