# ============================================================================
# write_netlist.tcl : Verilog netlist of a saved layout stage
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# Stage to write, 5_place unless ME_STAGE names another in the place folder
set stage 5_place
if {[info exists ::env(ME_STAGE)]} {
  set stage $::env(ME_STAGE)
}

read_db $place_dir/$stage.odb

# ----------------------------------------------------------------------------
# Physical-only cells
# ----------------------------------------------------------------------------

# Taps, fill, decap and antenna diodes drive nothing and are left out
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {[regexp {__(tapvpwrvgnd|fill|decap|diode)_} $name]} {
      lappend physical_masters $name
    }
  }
}

write_verilog -remove_cells $physical_masters $place_dir/$stage.v
puts "Netlist of $stage: $place_dir/$stage.v"
