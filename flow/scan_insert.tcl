# ============================================================================
# scan_insert.tcl : swap every flop for its scan twin
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

read_db $floorplan_dir/2_power_grid.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_en_net [[$block findBTerm scan_en] getNet]
if {$scan_en_net eq "NULL" || $scan_en_net eq ""} {
  error "port scan_en has no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Scan twins carry the prefix s (dfrtp to sdfrtp, edfxtp to sedfxtp) and the
# same data, clock and reset pins. SCE goes to scan_en at once. SCD is tied to
# the flop's own Q until the chains are stitched after placement.
set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+_\d+)$} $master_name -> prefix cell]} {
    continue
  }
  set twin [$db findMaster ${prefix}s$cell]
  if {$twin eq "NULL" || $twin eq ""} {
    lappend missing $master_name
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set type [[$iterm getMTerm] getSigType]
    if {$net ne "NULL" && $net ne "" && $type ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }

  set q_iterm [$scan_inst findITerm Q]
  if {$q_iterm eq "NULL" || $q_iterm eq ""} {
    set q_iterm [$scan_inst findITerm Q_N]
  }
  set q_net [$q_iterm getNet]
  if {$q_net eq "NULL" || $q_net eq ""} {
    set q_net [odb::dbNet_create $block "${name}_scan_q"]
    $q_iterm connect $q_net
  }
  [$scan_inst findITerm SCE] connect $scan_en_net
  [$scan_inst findITerm SCD] connect $q_net
  incr swapped
}

if {[llength $missing] > 0} {
  error "no scan twin for [lsort -unique $missing]"
}
puts "Scan insertion: $swapped flops swapped"

global_connect

write_stage $floorplan_dir 3_scan_insert
