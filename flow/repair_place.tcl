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

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# Every supply pin on its net, and each supply net in one piece
set block [ord::get_db_block]
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}
foreach net [list $pdn(power_net) $pdn(ground_net)] {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}

write_stage $place_dir 5_place
