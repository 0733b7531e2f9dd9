# ============================================================================
# cts.tcl : clock trees, timing repair, legalization
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set_thread_count $route(threads)
open_routing_stage $place_dir/5_place.odb
estimate_parasitics -placement

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
foreach {pattern sites} $place(padding) {
  set_placement_padding -instances [get_cells $pattern] -left $sites -right $sites
}

report_scenes "at placement, ideal clocks"

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Every switching port gets a buffer of its own, which later repairs keep
hook_keep_port_buffers
buffer_ports -inputs -outputs
buffer_macro_outputs $repair(macro_load_distance) $repair(macro_buffer)
repair_held_nets -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
detailed_placement

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The clk trunk, taps, distribution and matched stages come from the
# floorplan (clock_trunk.tcl). The tree builder then builds only the leaves
# below the gates and matched stages that need them, and the rclk tree.
source [file join [file dirname [file normalize [info script]]] clock_trunk.tcl]

set leaf_nets [concat [lmap name $match_nets {expr {"${name}_out"}}] $gate_nets \
                 [[[[ord::get_db_block] findBTerm rclk] getNet] getName]]
clock_tree_synthesis \
  -clk_nets [lsort -unique $leaf_nets] \
  -buf_list $cts(buffers) \
  -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_span) \
  -apply_ndr none \
  -max_skew $cts(max_skew)
set_propagated_clock [all_clocks]
detailed_placement

# Long single leaves split in two
# The tree builder lets one clkbuf_16 drive a gated group along a whole
# macro edge. Bank 3's 32 capture flops in one row of 411 um read 0.224 ns
# here and 150.8 ps at tt after routing, over sign-off's 150 ps (run
# rel-18). A leaf over cts(leaf_split_slew) gets a second buffer of its
# size for the half of its registers along its longer side.
estimate_parasitics -placement
lassign [split_long_leaves $cts(leaf_split_slew)] splits
detailed_placement
puts "Leaves split: $splits"
lassign [attach_spares $spare_pins] spares spare_buffers
puts "Spare flops on the free clock tree: $spares, $spare_buffers of them on buffers of their own"

# Early taps and matched stages take their trim stages
puts "Trim stages: [trim_taps $taps [matched_stages $match_nets]]"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers at the register mean
# ----------------------------------------------------------------------------

# The trims balance each region and matched stage by its mean, and single
# registers still spread about 150 ps either side of it with the leaves'
# wires. The scan chain ends are port registers picked by place and can be
# any of them. A port register further off than cts(port_window) in a
# scene moves to the leaf that arrives nearest the mean, behind the same
# gate or on the free tree, or one level up if late, or, if early, takes a
# clock buffer of its own.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set reach [expr {round($cts(port_reach) * $dbu)}]
set_mode func

proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_clock_gate_master [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Arrivals of the clk registers, and the leaf nets that drive them
set sums [lrepeat [llength $cts(port_scenes)] 0.0]
set leaf_times {}
set leaf_labels {}
set leaf_places {}
set pin_times {}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[is_macro_pin $pin]} continue
  set times [lmap scene $cts(port_scenes) {clock_pin_arrival $pin clk $scene}]
  if {"" in $times} continue
  set inst [$block findInst [get_name [get_cells -of_objects $pin]]]
  set net  [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  dict set pin_times [get_full_name $pin] $times
  dict lappend leaf_times $net $times
  dict lappend leaf_labels $net [get_full_name $pin]
  dict lappend leaf_places $net [inst_center $inst]
  set sums [lmap total $sums time $times {expr {$total + $time}}]
  incr count
}
set means [lmap total $sums {expr {$total / $count}}]

proc offsets {times means} {
  lmap time $times mean $means {expr {$time - $mean}}
}
proc farthest {offsets} {
  tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]
}

set leaves {}
dict for {net list} $leaf_times {
  set totals [lrepeat [llength $means] 0.0]
  foreach times $list {
    set totals [lmap total $totals time $times {expr {$total + $time}}]
  }
  set arrival [lmap total $totals {expr {$total / [llength $list]}}]
  dict set leaves $net [list [gate_above $net] [llength $list] [dict get $leaf_places $net] $arrival]
}

lassign [port_register_pins $skew(ports)] port_pins gate_pins

# A leaf of port registers alone, all early, takes one delay buffer ahead
# of its leaf buffer in place of one for each register. The result port's
# 32 data registers took 32 buffers in run rel-18.
set leaf_delays 0
dict for {net labels} $leaf_labels {
  if {[llength $labels] < 2} continue
  set worst 0.0
  foreach label $labels {
    set offset [offsets [dict get $pin_times $label] $means]
    if {![dict exists $port_pins $label] || [lindex $offset 0] >= 0 || [farthest $offset] <= $cts(port_window)} {
      set worst ""
      break
    }
    set worst [expr {max($worst, [farthest $offset])}]
  }
  if {$worst eq ""} continue
  set driver [[$net getFirstOutput] getInst]
  set feed [$driver findITerm A]
  if {$feed eq "NULL" || [$feed getNet] eq "NULL"} continue
  set feed_net [$feed getNet]
  set name [$driver getName]_delay
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(port_delay_buffer)] $name]
  set delay_net [odb::dbNet_create $block ${name}_out]
  $delay_net setSigType CLOCK
  [$buffer findITerm A] connect $feed_net
  [$buffer findITerm X] connect $delay_net
  $feed disconnect
  $feed connect $delay_net
  lassign [inst_center $driver] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  estimate_parasitics -placement
  set times [lmap label $labels {lmap scene $cts(port_scenes) {clock_pin_arrival [dict get $port_pins $label] clk $scene}}]
  set now [tcl::mathfunc::max {*}[lmap time $times {farthest [offsets $time $means]}]]
  if {$now < $worst - $cts(port_gain)} {
    foreach label $labels time $times {
      dict set pin_times $label $time
    }
    puts [format "Port registers on %s: %d, %+.0f ps at worst, now %+.0f ps behind %s" [$net getName] \
            [llength $labels] [expr {$worst * 1000}] [expr {$now * 1000}] $name]
    incr leaf_delays
  } else {
    $feed disconnect
    $feed connect $feed_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
  }
}
puts "Port register leaves delayed: $leaf_delays"
estimate_parasitics -placement

# A move stands only if the measured arrival gains cts(port_gain) and the
# leaf keeps its slew; the estimate from the leaf's own registers misses
# the wire to the moved flop.
set moved 0
dict for {label pin} $port_pins {
  if {[is_macro_pin $pin] || ![dict exists $pin_times $label]} continue
  set offset [offsets [dict get $pin_times $label] $means]
  set distance [farthest $offset]
  if {$distance <= $cts(port_window)} continue

  set inst  [$block findInst [get_name [get_cells -of_objects $pin]]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set old   [$iterm getNet]
  set gate  [gate_above $old]
  lassign [inst_center $inst] x y
  set candidates {}
  dict for {net leaf} $leaves {
    lassign $leaf leaf_gate size places arrival
    if {$net eq $old || $leaf_gate ne $gate || $size >= $cts(port_leaf_size)} continue
    set near [tcl::mathfunc::min {*}[lmap spot $places {
      expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}
    }]]
    if {$near > $reach} continue
    set expected [farthest [offsets $arrival $means]]
    if {$expected < $distance - $cts(port_gain)} {
      lappend candidates [list $net $expected]
    }
  }

  # A late register may also move one level up, onto the net that feeds its
  # leaf buffer, and so skip that buffer
  set leaf_driver [[$old getFirstOutput] getInst]
  set feed [$leaf_driver findITerm A]
  if {[lindex $offset 0] > 0 && $feed ne "NULL" && [$feed getNet] ne "NULL"} {
    lappend candidates [list [$feed getNet] 0.0]
  }

  set chosen ""
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 [expr {$cts(port_tries) - 1}]] {
    set net [lindex $candidate 0]
    $iterm disconnect
    $iterm connect $net
    estimate_parasitics -placement
    set now [offsets [lmap scene $cts(port_scenes) {clock_pin_arrival $pin clk $scene}] $means]
    if {[farthest $now] < $distance - $cts(port_gain) && [get_property $pin slew_max] <= $cts(port_leaf_slew)} {
      set chosen $net
      break
    }
    $iterm disconnect
    $iterm connect $old
  }

  # An early flop that no leaf brings within the window takes a buffer of
  # its own, about one stage of the tree, kept only if it gains as a move
  # must
  set current [expr {$chosen eq "" ? $old : $chosen}]
  set standing [expr {$chosen eq "" ? $offset : $now}]
  if {[lindex $standing 0] < 0 && [farthest $standing] > $cts(port_window)} {
    set name [$inst getName]_clock_delay
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cts(port_delay_buffer)] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    $iterm disconnect
    $iterm connect $net
    [$buffer findITerm A] connect $current
    [$buffer findITerm X] connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
    set delayed [offsets [lmap scene $cts(port_scenes) {clock_pin_arrival $pin clk $scene}] $means]
    if {[farthest $delayed] < [farthest $standing] - $cts(port_gain)} {
      set chosen $net
      set now $delayed
    } else {
      $iterm disconnect
      $iterm connect $current
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  set before [join [lmap value $offset {format %+.0f [expr {$value * 1000}]}] /]
  if {$chosen eq ""} {
    puts "Port register $label: $before ps, kept"
    continue
  }
  incr moved
  if {[dict exists $leaves $chosen]} {
    dict set leaves $chosen [lreplace [dict get $leaves $chosen] 1 1 [expr {[lindex [dict get $leaves $chosen] 1] + 1}]]
  }
  puts "Port register $label: $before ps, now [join [lmap value $now {format %+.0f [expr {$value * 1000}]}] /] ps on [$chosen getName]"

  # A leaf left without loads goes, with the chain that fed it alone
  set net $old
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    if {[is_clock_gate_master [[$driver getMaster] getName]]} break
    set input [[$driver findITerm A] getNet]
    puts "Port register $label: [$driver getName] drives nothing and goes"
    dict unset leaves $net
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}
puts "Port registers moved nearer the mean: $moved"
estimate_parasitics -placement

report_clock_latency -digits 3
report_clock_skew -digits 3

# ----------------------------------------------------------------------------
# Port budgets on the tree
# ----------------------------------------------------------------------------

read_built_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_scenes "after the tree"

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

if {$repair(effort) ne ""} {
  hook_repair_effort $repair(area_per_period) $repair(effort)
}
hook_repair_setup $repair(setup_margin) $repair(passes)
repair_timing -hold -hold_margin $repair(hold_margin) -max_buffer_percent $repair(hold_buffers)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_scenes "after repair"
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_stage $cts_dir 6_cts
