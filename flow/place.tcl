# ============================================================================
# place.tcl : global placement, scan stitching, design repair, legalization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $place(threads)
open_stage $floorplan_dir/3_spares.odb

# conb_1 beside some cells breaks npc.2
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {pattern sites} $place(padding) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

# ----------------------------------------------------------------------------
# Module regions
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach {name region_type boxes patterns} $place(regions) {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $region_type
  foreach rect $boxes {
    lassign [lmap value $rect {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "Region $name: $members cells in [llength $boxes] boxes"
}

# ----------------------------------------------------------------------------
# Density caps
# ----------------------------------------------------------------------------

# Held through global placement only. Taps under a partial blockage fail the
# placement check, so the caps are removed before legalization.
source $floorplan_dir/regions.tcl
set cap_blockages {}
foreach {rect cap} $density_caps {
  if {$cap > 0} {
    lappend cap_blockages [create_blockage -region $rect -max_density $cap]
  }
}
puts "Density caps: [llength $cap_blockages] areas"

# ----------------------------------------------------------------------------
# First placement and scan chains
# ----------------------------------------------------------------------------

global_placement -density $place(density) -random_seed $place(seed) {*}$place(global_options)
source $flow_dir/scan_stitch.tcl
write_stage $place_dir 4_global_stitched

# ----------------------------------------------------------------------------
# Timing-driven placement
# ----------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $place(density) -random_seed $place(seed) \
  -keep_resize_below_overflow $place(timing_repair_overflow) {*}$place(global_options)

foreach blockage $cap_blockages {
  odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

write_stage $place_dir 4_detail_place
