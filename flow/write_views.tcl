# ============================================================================
# write_views.tcl : hand-off views of a finished layout, and their checks
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set handoff_dir $::env(ME_HANDOFF)
set work_dir    $handoff_dir/work
set view        $::env(ME_VIEW)
set view_name   $handoff_dir/$design_top

# Liberty corner of the kit and the extraction rules that go with it
set view_corners {
  ss_100C_1v60  max
  ff_n40C_1v95  min
  tt_025C_1v80  nom
}
set corner ""
if {[info exists ::env(ME_CORNER)]} {
  set corner $::env(ME_CORNER)
  if {![dict exists $view_corners $corner]} {
    error "unknown corner $corner"
  }
}

# Load on the result port for the clock-to-output comparison, in pF, as
# the constraints set it on every output
set check_load 0.020
set check_port {res_data[0]}

set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc finish_checks {result_file lines} {
  global failures
  foreach line $lines {
    puts $line
  }
  if {$failures > 0} {
    puts "Checks failed: $failures"
    exit 1
  }
  set handle [open $result_file w]
  puts $handle [join $lines "\n"]
  close $handle
}

# Messages of a command as text. Unlike the timer's own capture, the
# command runs in the caller's scope and its errors are raised.
proc capture {command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} result]
  set text [sta::redirect_string_end]
  if {$status} {
    error $result
  }
  return $text
}

proc read_layout {} {
  global final_dir
  read_physical
  read_def $final_dir/final.def
}

proc read_corner_libraries {corner} {
  global cell_lib_dir sram_masters
  read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
  foreach master $sram_masters {
    read_liberty [sram_lib_copy $master]
  }
}

# Masters whose names match a pattern
proc physical_masters {pattern} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp $pattern [$master getName]]} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# Edge of a port as the floorplan places it
proc expected_edge {name} {
  global fp
  foreach {group edge} $fp(pin_edges) {
    foreach pattern $fp($group) {
      if {[string match $pattern $name] || $pattern eq $name} {
        return $edge
      }
    }
  }
  return ""
}

proc keepout_box {block} {
  global fp
  set dbu  [$block getDbUnitsPerMicron]
  set die  [$block getDieArea]
  set size [expr {round($fp(keepout_size) * $dbu)}]
  return [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
}

# Parts of a rectangle outside a box, as rectangles
proc subtract_box {rect box} {
  lassign $rect x0 y0 x1 y1
  lassign $box  bx0 by0 bx1 by1
  if {$bx0 >= $x1 || $bx1 <= $x0 || $by0 >= $y1 || $by1 <= $y0} {
    return [list $rect]
  }
  set parts {}
  if {$by0 > $y0} { lappend parts [list $x0 $y0 $x1 $by0] }
  if {$by1 < $y1} { lappend parts [list $x0 $by1 $x1 $y1] }
  set low  [expr {max($y0, $by0)}]
  set high [expr {min($y1, $by1)}]
  if {$bx0 > $x0} { lappend parts [list $x0 $low $bx0 $high] }
  if {$bx1 < $x1} { lappend parts [list $bx1 $low $x1 $high] }
  return $parts
}

# Clock-to-output arrivals at the result port, late and early, in ns
proc result_arrivals {} {
  global check_port
  set arrivals {}
  foreach side {max min} {
    set path_end [lindex [find_timing_paths -to [get_ports $check_port] -path_delay $side -unconstrained] 0]
    if {$path_end eq ""} {
      lappend arrivals ""
    } else {
      lappend arrivals [format %.3f [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
  }
  return $arrivals
}

if {$view ni {layout model constraints check_model check_timing check}} {
  error "unknown view $view"
}
file mkdir $work_dir

# ----------------------------------------------------------------------------
# Abstract, netlists and typical extraction
# ----------------------------------------------------------------------------

if {$view eq "layout"} {
  read_layout
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Every layer in use is blocked over the die but for the keep-out, which
  # holds no shape of the block and stays free for the chip.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract.lef
  set keepout [lmap value [keepout_box $block] {expr {$value / double($dbu)}}]
  set in  [open $work_dir/abstract.lef r]
  set out [open $view_name.lef w]
  set in_obstructions 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
    } elseif {$in_obstructions && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      foreach part [subtract_box [list $x0 $y0 $x1 $y1] $keepout] {
        puts $out [format "%sRECT  %s %s %s %s ;" $indent {*}[lmap value $part {format %.3f $value}]]
      }
      continue
    } elseif {[regexp {^\s*END\s*$} $line]} {
      set in_obstructions 0
    }
    puts $out $line
  }
  close $in
  close $out

  # Taps, fill and decap have no signal pins. Antenna diodes stay, since
  # the extracted nets end on them.
  write_verilog -remove_cells [physical_masters {__(tapvpwrvgnd|fill|decap)_}] $view_name.v
  write_verilog -include_pwr_gnd -remove_cells [physical_masters {__fill_}] ${view_name}_pg.v

  # Written last, since extraction drops the router's patches
  extract_parasitics -ext_model_file $rc_dir/rules.openrcx.sky130A.nom.calibre
  write_spef ${view_name}_tt_025C_1v80.spef
}

# ----------------------------------------------------------------------------
# Timing model of one corner
# ----------------------------------------------------------------------------

# One corner a session: with several loaded, a model takes the slow
# corner's clock-to-output. The constraints are a copy without
# set_driving_cell, whose cell would count into every arc.
if {$view eq "model"} {
  read_layout
  read_corner_libraries $corner
  read_sdc $work_dir/func$grade_suffix.sdc
  set_propagated_clock [all_clocks]
  read_spef ${view_name}_$corner.spef
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top ${view_name}_$corner.lib

  # Flat arrivals on the same wires, for the model check
  unset_timing_derate
  set_load $check_load [get_ports $check_port]
  set handle [open $work_dir/flat_$corner.txt w]
  puts $handle [result_arrivals]
  close $handle
}

# ----------------------------------------------------------------------------
# Constraints of each mode
# ----------------------------------------------------------------------------

# At the slow corner alone: with both corners loaded, the driving cell is
# written with the slow library's name, which the fast corner lacks. Read
# once the tree stands, the port delays count from the register nearest
# the mean clock arrival.
if {$view eq "constraints"} {
  set mode $::env(ME_MODE)
  read_layout
  read_corner_libraries ss_100C_1v60
  read_spef ${view_name}_ss_100C_1v60.spef
  set ::clock_tree_built 1
  read_sdc [dict get $mode_sdcs $mode]
  set_propagated_clock [all_clocks]
  write_sdc ${view_name}_$mode.sdc
}

# ----------------------------------------------------------------------------
# Check of one timing model
# ----------------------------------------------------------------------------

if {$view eq "check_model"} {
  read_liberty ${view_name}_$corner.lib
  set cell [lindex [get_lib_cells */$design_top] 0]
  if {$cell eq ""} {
    fail "no cell $design_top in ${view_name}_$corner.lib"
    finish_checks $work_dir/check_model_$corner.txt {}
  }
  set roles {}
  set arcs 0
  foreach arc_set [$cell timing_arc_sets] {
    dict incr roles [$arc_set role]
    incr arcs
  }
  foreach role {setup hold {Reg Clk to Q}} {
    if {![dict exists $roles $role]} {
      fail "$corner model has no $role arcs"
    }
  }

  # The model's clock tree arcs count only on a propagated clock
  set wrapper [open $work_dir/model_top.v w]
  puts $wrapper "module model_top (clk, res_data);"
  puts $wrapper "  input clk;"
  puts $wrapper "  output \[31:0\] res_data;"
  puts $wrapper "  $design_top u_block (.clk(clk), .res_data(res_data));"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work_dir/model_top.v
  link_design model_top
  create_clock -name clk -period 12.0 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_load $check_load [get_ports $check_port]
  lassign [result_arrivals] model_late model_early

  set handle [open $work_dir/flat_$corner.txt r]
  lassign [string trim [read $handle]] flat_late flat_early
  close $handle

  # The model's tables hold few loads and may stand a few percent off
  foreach {side model flat} [list late $model_late $flat_late early $model_early $flat_early] {
    if {$model eq "" || $flat eq ""} {
      fail "$corner: no $side clock-to-output at $check_port"
    } elseif {abs($model - $flat) > max(0.05, 0.03 * $flat)} {
      fail "$corner: $side clock-to-output at $check_port $model ns in the model, $flat ns flat"
    }
  }
  set role_list [join [lmap {role count} $roles {format "%s %d" $role $count}] ", "]
  finish_checks $work_dir/check_model_$corner.txt [list \
    "model $corner: $arcs arc sets ($role_list)" \
    "model $corner: $check_port clock to output $model_late / $model_early ns (late / early), flat $flat_late / $flat_early ns"]
}

# ----------------------------------------------------------------------------
# Check of netlist, extraction and constraints at one corner and mode
# ----------------------------------------------------------------------------

if {$view eq "check_timing"} {
  set mode $::env(ME_MODE)
  read_corner_libraries $corner
  read_verilog $view_name.v
  link_design $design_top
  set netlist_nets [llength [get_nets *]]

  if {[catch {capture [list read_sdc ${view_name}_$mode.sdc]} messages]} {
    fail "$mode constraints: $messages"
  } else {
    foreach line [split $messages "\n"] {
      if {[regexp {^(Warning|Error)} $line]} {
        fail "$mode constraints: $line"
      }
    }
  }

  set handle [open ${view_name}_$corner.spef r]
  set spef_nets [regexp -all -line {^\*D_NET } [read $handle]]
  close $handle
  if {[catch {capture [list read_spef ${view_name}_$corner.spef]} messages]} {
    fail "$corner extraction: $messages"
  } else {
    foreach line [split $messages "\n"] {
      if {[regexp {^(Warning|Error)} $line]} {
        fail "$corner extraction: $line"
      }
    }
  }

  # Drivers without parasitics may only be those that drive nothing
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  set unannotated 0
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name -> partial] && $partial > 0} {
      fail "$corner: $partial drivers partly without parasitics"
    }
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      fail "$corner: unannotated driver $name not found"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      fail "$corner: net [get_full_name $net] has loads but no parasitics"
    }
  }

  set setup [format %.3f [sta::worst_slack -max]]
  set hold  [format %.3f [sta::worst_slack -min]]
  finish_checks $work_dir/check_timing_${corner}_$mode.txt [list [format \
    "timing %s %-5s: %d nets in the netlist, %d in the extraction, %d drivers of nothing unextracted; setup %s ns, hold %s ns" \
    $corner $mode $netlist_nets $spef_nets $unannotated $setup $hold]]
}

# ----------------------------------------------------------------------------
# Check of abstract, netlists and GDS, and the summary
# ----------------------------------------------------------------------------

if {$view eq "check"} {
  read_layout
  read_lef $view_name.lef
  set db    [ord::get_db]
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set lines {}

  set master [$db findMaster $design_top]
  if {$master eq "NULL"} {
    fail "no macro $design_top in $view_name.lef"
    finish_checks $handoff_dir/check.txt {}
  }
  if {[$master getType] ne "BLOCK"} {
    fail "macro class [$master getType], not BLOCK"
  }
  if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    fail "macro size [$master getWidth] x [$master getHeight] against die [$die dx] x [$die dy]"
  }

  # Pins: the same shapes as the layout's, on the edge the floorplan gives
  set edge_counts {}
  foreach bterm [$block getBTerms] {
    set name  [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      fail "pin $name missing from the abstract"
      continue
    }
    if {[$mterm getSigType] ne [$bterm getSigType] || [$mterm getIoType] ne [$bterm getIoType]} {
      fail "pin $name is [$mterm getSigType] [$mterm getIoType] in the abstract"
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layout_shapes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
          [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
      }
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend abstract_shapes [list [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $layout_shapes] ne [lsort $abstract_shapes]} {
      fail "pin $name: shapes in the abstract differ from the layout's"
    }
    foreach shape $abstract_shapes {
      lassign $shape layer x0 y0 x1 y1
      set distance [dict create west $x0 east [expr {[$die dx] - $x1}] \
        south $y0 north [expr {[$die dy] - $y1}]]
      set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
      if {[dict get $distance $edge] > 0} {
        fail "pin $name has a shape off the edge"
      }
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set want [expected_edge $name]
        if {$edge ne $want} {
          fail "pin $name lies on the $edge edge, not on the $want edge"
        }
        dict incr edge_counts "$edge $layer"
      }
    }
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    fail "[llength [$master getMTerms]] pins in the abstract, [llength [$block getBTerms]] in the layout"
  }

  # Obstructions on every metal, none in the keep-out
  set keepout [keepout_box $block]
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {[$box xMin] < [lindex $keepout 2] && [lindex $keepout 0] < [$box xMax] &&
        [$box yMin] < [lindex $keepout 3] && [lindex $keepout 1] < [$box yMax]} {
      fail "obstruction on $layer in the keep-out"
    }
  }
  foreach layer {met1 met2 met3 met4 met5} {
    if {![dict exists $obstructed $layer]} {
      fail "no obstruction on $layer"
    }
  }
  lappend lines [format "abstract: %.2f x %.2f um, %d pins, obstructions on %s" \
    [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
    [llength [$master getMTerms]] [join [dict keys $obstructed] " "]]
  lappend lines "abstract: signal pin shapes by edge and layer: [join [lmap {key count} [lsort -stride 2 $edge_counts] {format "%s %d" $key $count}] ", "]"

  # Netlists: every placed cell with signal pins, and with supplies every
  # cell but fill, each supply pin on its own net
  set supply_pins {}
  foreach lib [$db getLibs] {
    foreach library_master [$lib getMasters] {
      foreach mterm [$library_master getMTerms] {
        switch [$mterm getSigType] {
          POWER  { dict set supply_pins [$mterm getName] $pdn(power_net) }
          GROUND { dict set supply_pins [$mterm getName] $pdn(ground_net) }
        }
      }
    }
  }
  set counts {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {__fill_} $name]} {
      dict incr counts supplied
      if {![regexp {__(tapvpwrvgnd|decap)_} $name]} {
        dict incr counts plain
      }
    }
  }
  foreach {file kind} [list $view_name.v plain ${view_name}_pg.v supplied] {
    set handle [open $file r]
    set text [read $handle]
    close $handle
    set cells 0
    set with_supplies 0
    set complete 0
    foreach statement [split $text ";"] {
      if {![regexp {^\s*sky130_\S+\s+\S+\s*\(} $statement]} {
        continue
      }
      incr cells
      set nets {}
      set wrong 0
      foreach {match pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()\s]*)\s*\)} $statement] {
        if {[dict exists $supply_pins $pin]} {
          dict set nets $net 1
          if {$net ne [dict get $supply_pins $pin]} {
            incr wrong
          }
        }
      }
      if {[dict size $nets] > 0} {
        incr with_supplies
      }
      if {!$wrong && [dict exists $nets $pdn(power_net)] && [dict exists $nets $pdn(ground_net)]} {
        incr complete
      }
    }
    if {$cells != [dict get $counts $kind]} {
      fail "[file tail $file]: $cells cells, the layout has [dict get $counts $kind]"
    }
    if {$kind eq "plain" && $with_supplies > 0} {
      fail "[file tail $file]: $with_supplies cells with supply pins"
    }
    if {$kind eq "supplied" && $complete != $cells} {
      fail "[file tail $file]: [expr {$cells - $complete}] cells without both supplies on their own pins"
    }
    lappend lines "netlist [file tail $file]: $cells cells, $with_supplies with supply pins"
  }

  if {[file size $view_name.gds] != [file size $final_dir/final.gds]} {
    fail "GDS differs in size from the finished layout's"
  }

  # Model and timing checks of each corner, and the order of the corners
  foreach corner_name [dict keys $view_corners] {
    foreach result [concat [list check_model_$corner_name] \
                           [lmap {mode sdc} $mode_sdcs {format check_timing_%s_%s $corner_name $mode}]] {
      set handle [open $work_dir/$result.txt r]
      lappend lines {*}[split [string trim [read $handle]] "\n"]
      close $handle
    }
  }
  # A fast model with the slow corner's arcs would pass every check above
  foreach corner_name [dict keys $view_corners] {
    set handle [open $work_dir/check_model_$corner_name.txt r]
    regexp {clock to output (\S+)} [read $handle] -> late($corner_name)
    close $handle
  }
  if {!($late(ff_n40C_1v95) < $late(tt_025C_1v80) && $late(tt_025C_1v80) < $late(ss_100C_1v60))} {
    fail "clock-to-output at $check_port is not fastest at ff and slowest at ss:\
      $late(ff_n40C_1v95), $late(tt_025C_1v80), $late(ss_100C_1v60) ns"
  }
  finish_checks $handoff_dir/check.txt $lines
}

