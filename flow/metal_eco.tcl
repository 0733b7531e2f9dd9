# ============================================================================
# metal_eco.tcl : metal-only change on the finished base layout
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set step       $::env(ME_METAL_STEP)
if {$step ni {edit route join timing}} {
  error "unknown step $step"
}
set base_dir   $::env(ME_BASE)
set edits_file $::env(ME_METAL_EDITS)
set metal_dir  $build_dir/metal

set patched_def  $metal_dir/patched.def
set routed_def   $metal_dir/routed.def
set wires_file   $metal_dir/wires.tcl
set changed_file $metal_dir/changed_nets.txt
set new_file     $metal_dir/new_nets.txt

# Signals stay below via4, so met5 and every via4 keep the base's shapes
set metal(top_layer)    met4
set metal(bottom_layer) met1

set_thread_count $route(threads)
source $edits_file

# Names in the edit list are as the netlist writes them. The database
# escapes the brackets of hierarchical names.
proc db_name {name} {
  if {[regexp {^[^\[]+\[\d+\]$} $name]} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

proc read_lines {path} {
  set handle [open $path r]
  set names {}
  while {[gets $handle line] >= 0} {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $handle
  return $names
}

proc write_lines {path names} {
  set handle [open $path w]
  foreach name $names {
    puts $handle $name
  }
  close $handle
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Pin moved to another net. Spare cells and tie nets are dont_touch in the
# database, which refuses the edit, so the flags are lifted for it and
# put back.
proc move_pin {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set held {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $held {
    $object setDoNotTouch 1
  }
  return $old
}

# ----------------------------------------------------------------------------
# Edits on the base database
# ----------------------------------------------------------------------------

# Applies the edit list and returns the changed nets: those of the list
# and every net that gained or lost a pin. Spare inputs may leave their
# cluster's tie nets only, and spare outputs must be open before.
proc apply_edits {} {
  global metal_cells metal_new_nets metal_rewire metal_changed_nets
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  set touched {}

  foreach name $metal_new_nets {
    if {[$block findNet [db_name $name]] ne "NULL"} {
      error "new net $name is already in the design"
    }
    set net [odb::dbNet_create $block [db_name $name]]
    $net setSigType SIGNAL
    lappend touched $net
  }

  foreach cell $metal_cells {
    lassign $cell name master_name pins
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    if {$master ne $master_name && $master ne "sky130_fd_sc_hd__$master_name"} {
      error "$name is a $master, not a $master_name"
    }
    regexp {^spare_(\d+)_} [$inst getName] -> cluster
    foreach {pin net_name} $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      set old [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$old ne "NULL"} {
          error "$name/$pin already drives [$old getName]"
        }
      } elseif {$old eq "NULL" || [$old getName] ni [list spare_${cluster}_lo spare_${cluster}_hi]} {
        error "$name/$pin is not on a tie net of its cluster"
      }
      set net [find_net $net_name]
      # A tied reset that stays on its tie keeps its wire
      if {$old eq $net} {
        continue
      }
      move_pin $iterm $net
      lappend touched $old $net
    }
  }

  foreach move $metal_rewire {
    lassign $move name pin from to
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "$name has no pin $pin"
    }
    if {[$iterm getNet] ne [find_net $from]} {
      error "$name/$pin is not on $from"
    }
    lappend touched [move_pin $iterm [find_net $to]] [find_net $to]
  }

  set changed {}
  foreach name $metal_changed_nets {
    lappend changed [find_net $name]
  }
  foreach net $touched {
    if {$net ne "NULL" && [lsearch -exact $changed $net] < 0} {
      puts "Metal: [$net getName] gained or lost a pin and is rerouted too"
      lappend changed $net
    }
  }
  foreach net $changed {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      error "changed net [$net getName] is special or of type [$net getSigType]"
    }
  }
  if {[llength [$block getInsts]] != $cells_before} {
    error "the edits changed the cell count"
  }
  set names {}
  foreach net $changed {
    dict set names [$net getName] $net
  }
  return [lmap name [lsort [dict keys $names]] {dict get $names $name}]
}

# ----------------------------------------------------------------------------
# Step edit: base database to the patched DEF
# ----------------------------------------------------------------------------

if {$step eq "edit"} {
  read_db $base_dir/final/final.odb
  set changed [apply_edits]
  foreach net $changed {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  file mkdir $metal_dir
  write_lines $changed_file [lmap net $changed {$net getName}]
  write_lines $new_file [lmap name $metal_new_nets {db_name $name}]
  write_def $patched_def
  puts "Metal: [llength $changed] changed nets without wires in $patched_def"
}

# ----------------------------------------------------------------------------
# Step route: changed nets routed around the held wiring
# ----------------------------------------------------------------------------

# The router moves neighbours of the nets it routes, also under FIXED or
# dont_touch. In this session, read from the DEF, every other routed net
# is made special, its shapes turned into special wires that the router
# only avoids. Only the changed nets' wiring is taken from this session.
if {$step eq "route"} {
  read_physical
  read_def $patched_def
  load_sram_antennas
  set block [ord::get_db_block]
  set cells_before [llength [$block getInsts]]
  set changed [lmap name [read_lines $changed_file] {find_net $name}]

  set held {}
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [lsearch -exact $changed $net] >= 0} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      set box [$shape getBox]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$via_box xMin]}] \
          [expr {[$box yMin] - [$via_box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
  }
  puts "Metal: [llength $held] nets held as special wires, [llength $changed] to route"

  set_routing_layers -signal $metal(bottom_layer)-$metal(top_layer) -clock $place(clock_layers)
  global_route -congestion_iterations $route(iterations)
  # Antennas are cured by bridges on higher metal only, never by diodes or
  # repeaters, since no cell may be added.
  detailed_route -bottom_routing_layer $metal(bottom_layer) -top_routing_layer $metal(top_layer) \
    -no_timing -bridge_antennas -output_drc $metal_dir/drc.rpt -verbose 1
  set violations [count_markers $metal_dir/drc.rpt]
  set antennas [check_antennas -report_file $metal_dir/antenna.rpt]

  foreach net $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
  }
  write_def $routed_def

  puts "Metal: router violations $violations, antenna violations $antennas"
  if {[llength [$block getInsts]] != $cells_before} {
    error "routing added or removed cells"
  }
  if {$violations > 0 || $antennas > 0} {
    error "the changed nets route with $violations violations and $antennas antenna violations"
  }
}

# ----------------------------------------------------------------------------
# Step join: routed wiring of the changed nets on the base database
# ----------------------------------------------------------------------------

proc encode_wire {net paths} {
  set db [ord::get_db]
  set tech [$db getTech]
  set block [ord::get_db_block]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $paths] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach path $paths {
    foreach element $path {
      set values [lassign $element kind]
      switch $kind {
        path {
          lassign $values type layer_name
          set layer [$tech findLayer $layer_name]
          if {$layer eq "NULL"} {
            error "no layer $layer_name"
          }
          $encoder newPath $layer $type
        }
        point {
          if {[llength $values] == 3} {
            $encoder addPoint {*}$values 0
          } else {
            $encoder addPoint {*}$values
          }
        }
        via {
          set via [$tech findVia [lindex $values 0]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $values 0]]
            if {$via eq "NULL"} {
              error "no via [lindex $values 0]"
            }
            $encoder addVia $via
          }
        }
        rect {
          $encoder addRect {*}$values
        }
      }
    }
  }
  $encoder end
}

# No shape of a changed net may lie on a layer above the top routing layer,
# nor may a via reach it
proc check_layers {nets} {
  set top [[[ord::get_db] getTech] findLayer $::metal(top_layer)]
  set limit [$top getRoutingLevel]
  set faults 0
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$shape getTechLayer]
      }
      if {[$layer getRoutingLevel] > $limit} {
        puts "Metal: [$net getName] has a shape on [$layer getName]"
        incr faults
      }
    }
  }
  return $faults
}

if {$step eq "join"} {
  read_db $base_dir/final/final.odb
  set block [ord::get_db_block]
  set changed [apply_edits]
  set names [lmap net $changed {$net getName}]
  if {$names ne [read_lines $changed_file]} {
    error "the edits give other changed nets than in $changed_file"
  }
  source $wires_file
  foreach {name paths} $metal_wires {
    encode_wire [find_net $name] $paths
  }
  if {[check_layers $changed] > 0} {
    error "changed nets use layers above $metal(top_layer)"
  }

  puts "Spare cells used"
  foreach cell $metal_cells {
    set inst [find_inst [lindex $cell 0]]
    set box [$inst getBBox]
    puts [format "  %-24s %-26s at %9.2f %9.2f um  %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getPlacementStatus]]
  }
  write_stage $route_dir 8_route
}

# ----------------------------------------------------------------------------
# Step timing: slack through the changed nets
# ----------------------------------------------------------------------------

# Worst paths through each changed net and through each rewired pin, at
# both corners. The same names are looked up in the start, where a new net
# does not exist yet and a spare pin sits on a tie net.
if {$step eq "timing"} {
  read_db $final_dir/final.odb
  read_scenes
  source $platform_dir/setRC.tcl
  read_final_timing

  set block [ord::get_db_block]
  set points {}
  foreach name [read_lines $::env(ME_METAL_NETS)] {
    if {[$block findNet $name] ne "NULL"} {
      lappend points net $name
    }
  }
  foreach move $metal_rewire {
    lappend points pin "[lindex $move 0]/[lindex $move 1]"
  }

  proc slack_of {kind name scene delay} {
    set through [expr {$kind eq "net" ? [get_nets $name] : [get_pins $name]}]
    set paths [find_timing_paths -through $through -path_delay $delay -scene $scene]
    if {[llength $paths] == 0} {
      return "       -"
    }
    return [format "%8.3f" [get_property [lindex $paths 0] slack]]
  }

  set report [open $::env(ME_REPORT) w]
  puts $report [format "%-4s %-40s %-10s %8s %8s" "" "Through" "Scene" "Setup" "Hold"]
  foreach {kind name} $points {
    foreach scene {func_slow func_fast} {
      puts $report [format "%-4s %-40s %-10s %s %s" $kind $name $scene \
        [slack_of $kind $name $scene max] [slack_of $kind $name $scene min]]
    }
  }
  close $report
}
