# ============================================================================
# layout_hooks.tcl : layout tool commands behind the flow's hooks
# ============================================================================

# The flow's scripts call these hooks and define plain OpenROAD defaults for
# them in flow/route_settings.tcl. This file replaces the defaults with the
# layout tool's own commands and options.

# Port buffers stay through later repairs
proc hook_keep_port_buffers {} {
  set_opt_config -keep_port_buffers 1
}

# Repair that also sees nets held by case analysis
proc hook_repair_design_held {args} {
  repair_design -case_ports {*}$args
}

# Area allowed for slack, and effort, of the repairs that follow
proc hook_repair_effort {area_per_period effort} {
  set_opt_config -area_per_period $area_per_period -effort $effort
}

# Setup repair by sizing, buffering and swaps. Rebuilding logic cones took
# 5,200 cells (28,000 um2) for 26 ps at global route on the 2280 um die.
proc hook_repair_setup {margin passes} {
  repair_timing -setup -setup_margin $margin -max_passes $passes -skip_remap
}

# Wire estimates from the kit's extraction rules
proc hook_extraction_rules {rules} {
  set_extraction_rules_file $rules
}

# Repair rounds on extracted wires after detailed routing. By default each
# round prices exactly only the nets near the worst slack or a limit
# (-selective); with exact set it prices every net (-exact).
proc hook_repair_routed {rounds setup_margin hold_margin rules slew_margin cap_margin {exact 0}} {
  set extract [list -ext_model_file $rules]
  if {$exact} {
    lappend extract -exact
  }
  repair_routed_timing -rounds $rounds \
    -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args $extract \
    -design_args [list -case_ports -slew_margin $slew_margin -cap_margin $cap_margin]
}

# Limit repair alone on extracted wires, with no setup or hold repair
proc hook_repair_routed_limits {rounds rules slew_margin cap_margin} {
  repair_routed_timing -rounds $rounds -skip_hold -setup_margin -1000 \
    -extract_args [list -ext_model_file $rules] \
    -design_args [list -slew_margin $slew_margin -cap_margin $cap_margin]
}
