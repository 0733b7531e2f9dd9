# ============================================================================
# slow_reset_enable.tcl : layout copy with one reset enable path delayed
# ============================================================================

source [file join [file dirname [file normalize [info script]]] .. .. flow route_settings.tcl]

set layout_dir $::env(ME_RESET_LAYOUT)
set bad_dir    $::env(ME_RESET_BAD)
set gate_name  $::env(ME_RESET_BAD_GATE)
set chain      $::env(ME_RESET_BAD_CELLS)
set delay_cell sky130_fd_sc_hd__dlygate4sd3_1

set_thread_count $route(threads)
read_db $layout_dir/final.odb
read_liberty $slow_lib
foreach master $sram_masters {
  read_liberty [sram_lib_copy $master]
}
read_sdc [dict get $mode_sdcs func]

# ----------------------------------------------------------------------------
# Reset input of the enable's last cell
# ----------------------------------------------------------------------------

set starts [lmap pin [get_pins -of_objects [get_cells u_core_reset.*stage*] -filter "name == CLK"] {
  if {[string match *stage1* [get_full_name $pin]]} continue
  set pin
}]
set enable [get_pins $gate_name/GATE]
set paths [find_timing_paths -from $starts -to $enable -path_delay max -endpoint_path_count 1]
if {[llength $paths] != 1} {
  puts "Damage: no path from the synchronizer to $gate_name/GATE"
  exit 1
}
set points [get_property [lindex $paths 0] points]
set target_pin [get_property [lindex $points end-2] pin]
set target [get_full_name $target_pin]
if {[get_property $target_pin direction] ne "input"} {
  puts "Damage: $target, ahead of $gate_name/GATE, is no cell input"
  exit 1
}
puts "Damage: reset path to $gate_name/GATE enters its last cell at $target"

# ----------------------------------------------------------------------------
# Chain of delay cells in front of that pin
# ----------------------------------------------------------------------------

set block  [ord::get_db_block]
set master [[ord::get_db] findMaster $delay_cell]
set slash  [string last / $target]
set inst   [$block findInst [string range $target 0 $slash-1]]
set iterm  [$inst findITerm [string range $target $slash+1 end]]
set net    [$iterm getNet]
lassign [$inst getLocation] x y

$iterm disconnect
for {set index 0} {$index < $chain} {incr index} {
  set cell [odb::dbInst_create $block $master reset_bad_delay_$index]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block reset_bad_delay_net_$index]
  [$cell findITerm X] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$iterm connect $net

file mkdir $bad_dir
write_db $bad_dir/final.odb
puts "Damage: $chain cells of $delay_cell in front of $target, copy in $bad_dir/final.odb"
