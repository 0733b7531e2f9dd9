# ============================================================================
# synth.tcl : synthesis of the block to sky130hd cells
# ============================================================================

set options [dict create {*}$argv]
foreach key {top out sdc liberty lef rtl threads} {
  set $key [dict get $options -$key]
}
file mkdir $out

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# The slow corner comes first and sets the units, the SRAM views last
read_liberty {*}$liberty
read_lef {*}$lef

# Power-domain, probe, delay and scan cells are left to layout. Flops with
# an enable pin are barred too, so that scan needs only the plain scan flop.
# and2_0 is barred because its implant broke npc.2 beside a buffer in the GDS.
set_dont_use {
  *__and2_0
  *__lpflow_*
  *__probe_p_*
  *__probec_p_*
  *__dlygate*
  *__dlymetal*
  *__clkdlybuf*
  *__edfxtp_*
  *__edfxbp_*
  *__sdf*
  *__sedf*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and polarity and none is merged, so that the
# netlist pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Cells are grouped by the module they came from, for per-instance counts
set_keep_hierarchy -all -across

read_rtl -top $top {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# ----------------------------------------------------------------------------
# Build and reports
# ----------------------------------------------------------------------------
synthesize

report_results                  > $out/results.txt
report_cell_usage               > $out/cells.txt
report_cell_usage -flat         > $out/cells_flat.txt
report_design_area              > $out/area.txt
report_estimate -path_count 4   > $out/estimate.txt
report_checks -path_count 20    > $out/paths.txt
report_check_types              > $out/rules.txt

write_netlist -flat -paths $out/netlist.v
