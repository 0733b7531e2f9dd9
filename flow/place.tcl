# ============================================================================
# place.tcl : global placement, scan chains, clock gates, repair, legalization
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

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# Gates are moved before repair, so that the buffers of their enable nets
# follow them. A gate that drives a macro clock pin goes just outside the
# macro edge beside that pin, every other gate to the centroid of its flops.
proc gate_loads {net} {
  set loads {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set gate_gap [expr {round($place(gate_pin_gap) * $dbu)}]
set gate_targets {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set is_gate 0
  foreach pattern $place(clock_gate_cells) {
    if {[string match $pattern [$master getName]]} {
      set is_gate 1
    }
  }
  if {!$is_gate} {
    continue
  }
  set gclk "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set gclk [$iterm getNet]
    }
  }
  set macro_pins {}
  set flop_x 0.0
  set flop_y 0.0
  set flops 0
  if {$gclk ne "NULL"} {
    foreach load [gate_loads $gclk] {
      set load_inst [$load getInst]
      if {[[$load_inst getMaster] isBlock]} {
        lappend macro_pins $load
      } else {
        lassign [box_centre [$load_inst getBBox]] x y
        set flop_x [expr {$flop_x + $x}]
        set flop_y [expr {$flop_y + $y}]
        incr flops
      }
    }
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  if {[llength $macro_pins] > 0} {
    # Outward from the macro edge nearest the pin
    set pin [lindex $macro_pins 0]
    lassign [box_centre [$pin getBBox]] x y
    set macro_box [[$pin getInst] getBBox]
    set sides [list \
      west  [expr {$x - [$macro_box xMin]}] east  [expr {[$macro_box xMax] - $x}] \
      south [expr {$y - [$macro_box yMin]}] north [expr {[$macro_box yMax] - $y}]]
    switch [lindex [lsort -real -stride 2 -index 1 $sides] 0] {
      west  { set x [expr {[$macro_box xMin] - $gate_gap - $width / 2.0}] }
      east  { set x [expr {[$macro_box xMax] + $gate_gap + $width / 2.0}] }
      south { set y [expr {[$macro_box yMin] - $gate_gap - $height / 2.0}] }
      north { set y [expr {[$macro_box yMax] + $gate_gap + $height / 2.0}] }
    }
    set kind macro
    set serves "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  } elseif {$flops > 0} {
    set x [expr {$flop_x / $flops}]
    set y [expr {$flop_y / $flops}]
    set kind group
    set serves "$flops flops"
  } else {
    puts "Clock gates: [$inst getName] drives no placed load and stays where it is"
    continue
  }
  $inst setLocation [expr {round($x - $width / 2.0)}] [expr {round($y - $height / 2.0)}]
  $inst setPlacementStatus PLACED
  lappend gate_targets [list $inst $kind $x $y $serves]
}
puts "Clock gates: [llength $gate_targets] moved to their targets"

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Distance of each gate from its target after legalization
set gate_kinds {macro group}
foreach kind $gate_kinds {
  set kind_count($kind) 0
  set kind_sum($kind)   0.0
  set kind_max($kind)   0.0
}
puts "Clock gate placement (um):"
puts [format "  %-52s %-5s %8s %8s %8s %8s %8s  %s" gate kind target_x target_y x y distance drives]
foreach target $gate_targets {
  lassign $target inst kind x y serves
  lassign [box_centre [$inst getBBox]] placed_x placed_y
  set distance [expr {hypot($placed_x - $x, $placed_y - $y) / $dbu}]
  incr kind_count($kind)
  set kind_sum($kind) [expr {$kind_sum($kind) + $distance}]
  set kind_max($kind) [expr {max($kind_max($kind), $distance)}]
  puts [format "  %-52s %-5s %8.1f %8.1f %8.1f %8.1f %8.1f  %s" [string map {\\ {}} [$inst getName]] $kind \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {$placed_x / $dbu}] [expr {$placed_y / $dbu}] $distance \
    [string map {\\ {}} $serves]]
}
puts [format "  %-5s %6s %8s %8s" kind gates mean max]
foreach kind $gate_kinds {
  if {$kind_count($kind) > 0} {
    puts [format "  %-5s %6d %8.1f %8.1f" $kind $kind_count($kind) \
      [expr {$kind_sum($kind) / $kind_count($kind)}] $kind_max($kind)]
  }
}

write_stage $place_dir 4_detail_place
