# ============================================================================
# power_grid.tcl : supply nets, rails, straps and macro grid
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $floorplan_dir/1_floorplan.odb

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------

add_global_connection -net $pdn(power_net)  -pin_pattern {^VPWR$} -power
add_global_connection -net $pdn(power_net)  -pin_pattern {^VPB$}
add_global_connection -net $pdn(power_net)  -pin_pattern {^vccd1$}
add_global_connection -net $pdn(ground_net) -pin_pattern {^VGND$} -ground
add_global_connection -net $pdn(ground_net) -pin_pattern {^VNB$}
add_global_connection -net $pdn(ground_net) -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power $pdn(power_net) -ground $pdn(ground_net)

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Sizing, with about 110 mW in all (54 mW of macros on top of the logic):
# 61 mA spread over the die reaches the middle through met5 straps of
# 17.8 ohm/mm at a 27.2 um pitch, which drops about 6 mV at 1.08 mm from the
# fed edges. That is a third of one percent of 1.8 V, far inside the 3%
# budget. The met4 straps serve the rails, and no strap enters the keep-out,
# whose obstructions pdngen avoids.
#
# The met4 straps go in close power and ground pairs, so that a pair fits the
# west channels and joins the outer channels to the band. Spread out, one net
# of the two lands on a macro there and its outer channel is cut off.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer met1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core_grid -layer met4 -width $pdn(met4_width) \
  -pitch $pdn(met4_pitch) -offset $pdn(met4_offset) -spacing $pdn(met4_spacing) \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid core_grid -layer met5 -width $pdn(met5_width) \
  -pitch $pdn(met5_pitch) -offset $pdn(met5_offset) -extend_to_boundary
add_pdn_connect -grid core_grid -layers {met1 met4}
add_pdn_connect -grid core_grid -layers {met4 met5}

# ----------------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------------

# The SRAMs' vccd1 and vssd1 run upright on met4 at both side edges. The
# core's met5 straps cross them and are joined there.
set halo $pdn(macro_halo)
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid sram_grid -layers {met4 met5}

# A turned SRAM's met4 rails lie along the met5 straps and never cross them.
# Its ring's met3 sides stand upright instead, and are joined to met5 by
# stacked vias.
define_pdn_grid -name turned_grid -voltage_domains CORE -macro -cells $sram_masters \
  -orient {R90 R270 MXR90 MYR90} -halo [list $halo $halo $halo $halo] -grid_over_boundary
add_pdn_connect -grid turned_grid -layers {met3 met5}

pdngen

write_stage $floorplan_dir 2_power_grid
