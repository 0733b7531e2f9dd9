# ============================================================================
# clock_trunk.tcl : planned clk trunk, taps and matched stages
# ============================================================================

source [file join [file dirname [file normalize [info script]]] clock_plan.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [clock_plan $cts(trunk_buffer) $cts(tap_buffer) $cts(macro_tap_buffer) \
           $cts(pair_distance) $cts(trunk_margin)] trunk_cells taps plan

# ----------------------------------------------------------------------------
# Sinks of the clk port
# ----------------------------------------------------------------------------

set port_net [[$block findBTerm clk] getNet]
set sinks [$port_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Trunk and taps
# ----------------------------------------------------------------------------

set out_net [dict create]
foreach cell $trunk_cells {
  lassign $cell name master left bottom orient driver
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}]
  $inst setPlacementStatus "FIRM"
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  dict set out_net $name $net
}
foreach cell $trunk_cells {
  lassign $cell name master left bottom orient driver
  set input [expr {$driver eq "port" ? $port_net : [dict get $out_net $driver]}]
  [[$block findInst $name] findITerm A] connect $input
}
global_connect

# Trunk wires under their own rule (route_settings.tcl)
create_ndr -name clk_trunk -width $cts(trunk_width) -spacing $cts(trunk_spacing)
assign_ndr -ndr clk_trunk -net [$port_net getName]
foreach cell $trunk_cells {
  if {[string match clk_trunk_* [lindex $cell 0]]} {
    assign_ndr -ndr clk_trunk -net [lindex $cell 0]_out
  }
}

# ----------------------------------------------------------------------------
# Sinks to taps
# ----------------------------------------------------------------------------

# Macro clock pins: the gate in front of each goes to the pin's tap
set macro_gates {}
foreach tap $taps {
  lassign $tap name master x y kind group box
  if {$kind ne "macro"} continue
  foreach pin $group {
    lassign $pin macro mterm
    set net [[[$block findInst $macro] findITerm [$mterm getName]] getNet]
    set gate [[$net getFirstOutput] getInst]
    [$gate findITerm CLK] connect [dict get $out_net $name]
    lappend macro_gates [$gate getName]
  }
}

# Registers and their gates go to the tap of the region that holds them, or
# to the nearest region tap where none does
set region_taps {}
foreach tap $taps {
  lassign $tap name master x y kind region box
  if {$kind eq "region"} {
    lappend region_taps [list $name $region $box $x $y]
  }
}
proc region_of {x y} {
  set best {}
  foreach entry $::region_taps {
    lassign $entry name region box tx ty
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return $entry
    }
    set distance [expr {abs($x - $tx) + abs($y - $ty)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $entry]
    }
  }
  return [lindex $best 1]
}

set free {}
set gated {}
set counts [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[$inst getName] in $macro_gates} continue
  lassign [cell_center $inst] x y
  lassign [region_of $x $y] tap region
  if {[is_clock_gate_master [[$inst getMaster] getName]]} {
    dict lappend gated $region [list $iterm $x $y]
    dict incr counts "$region gates"
  } else {
    dict lappend free $region [list $iterm $x $y]
    dict incr counts "$region free"
  }
}
dict for {key count} $counts {
  puts [format "Clock region %-24s %5d" $key $count]
}

# ----------------------------------------------------------------------------
# Matched stages of the free registers
# ----------------------------------------------------------------------------

# A gated register sees tap, gate and leaf; a free one would see tap and
# leaf only. Free registers therefore hang in groups of up to a gate's load
# on a buffer that matches the gate's delay, so both kinds arrive together.

# Second-level sinks of each region: its gates and its matched stages
set second [dict create]
foreach {region members} $gated {
  foreach member $members {
    dict lappend second $region $member
  }
}

# Room for the change order (design review CK-3). Its eight new flops
# stand in its area, the soft blockage inside the datapath block, and the
# frozen tree takes no new buffer. The cts(reserve_size) free registers
# nearest that area form a matched group of their own, whose leaf then
# has room for the eight flops with short wires. Spare flops and the port
# step leave that group alone (free_clock_nets, cts(port_leaf_size)).
# Without it the leaves that pass the area had no room within the change
# order's bound of 0.18 ns at ss (release run rel-10).
lassign [dict get $plan datapath] dp_x0 dp_y0 dp_x1 dp_y1
set eco_areas {}
foreach blockage [$block getBlockages] {
  lassign [plan_box [$blockage getBBox]] x0 y0 x1 y1
  if {[$blockage isSoft] && $x0 >= $dp_x0 && $x1 <= $dp_x1 && $y0 >= $dp_y0 && $y1 <= $dp_y1} {
    lappend eco_areas [list $x0 $y0 $x1 $y1]
  }
}
if {[llength $eco_areas] != 1} {
  error "clock_trunk: [llength $eco_areas] soft blockages inside the datapath block, the change order's area must be one"
}
lassign [lindex $eco_areas 0] x0 y0 x1 y1
set eco_x [expr {($x0 + $x1) / 2.0}]
set eco_y [expr {($y0 + $y1) / 2.0}]
set nearest {}
dict for {region members} $free {
  foreach member $members {
    if {[string match spare_* [[[lindex $member 0] getInst] getName]]} continue
    lassign $member iterm x y
    lappend nearest [list [expr {hypot($x - $eco_x, $y - $eco_y)}] $region $member]
  }
}
set reserve_members {}
foreach entry [lrange [lsort -real -index 0 $nearest] 0 [expr {$cts(reserve_size) - 1}]] {
  lassign $entry distance region member
  dict set free $region [lsearch -all -inline -not -exact [dict get $free $region] $member]
  lappend reserve_members $member
}
set reserve_region [lindex [region_of $eco_x $eco_y] 1]
puts [format "Clock reserve: %d registers within %.0f um of the change order's area at (%.1f, %.1f), region %s" \
        [llength $reserve_members] [lindex [lindex [lsort -real -index 0 $nearest] [expr {[llength $reserve_members] - 1}]] 0] \
        $eco_x $eco_y $reserve_region]

# Groups also keep within cts(match_span) um. Spare flops form no group
# and stay off the tree while the leaves are built, and then each hangs on
# the nearest free leaf that has room (attach_spares).
set match_nets {}
set spare_pins {}
if {[llength $reserve_members]} {
  lassign [group_center $reserve_members] x y
  set inst [clock_buffer clk_match_${reserve_region}_reserve $cts(match_buffer) $x $y]
  set net [[$inst findITerm X] getNet]
  foreach member $reserve_members {
    [lindex $member 0] connect $net
  }
  lappend match_nets [$inst getName]
  dict lappend second $reserve_region [list [$inst findITerm A] $x $y]
}
dict for {region members} $free {
  set registers {}
  foreach member $members {
    if {[string match spare_* [[[lindex $member 0] getInst] getName]]} {
      lappend spare_pins [lindex $member 0]
    } else {
      lappend registers $member
    }
  }
  if {![llength $registers]} continue
  set index 0
  foreach group [split_groups $registers $cts(match_size) $cts(match_span)] {
    lassign [group_center $group] x y
    set inst [clock_buffer clk_match_${region}_[incr index] $cts(match_buffer) $x $y]
    set net [[$inst findITerm X] getNet]
    foreach member $group {
      [lindex $member 0] connect $net
    }
    lappend match_nets [$inst getName]
    dict lappend second $region [list [$inst findITerm A] $x $y]
  }
}

# Every gate and matched stage drives its registers through leaves of the
# tree builder, so both kinds see the same stages. Gates take the size that
# the matched stage copies.
set gate_nets {}
foreach {region members} $gated {
  foreach member $members {
    set inst [[lindex $member 0] getInst]
    lappend gate_nets [[[$inst findITerm GCLK] getNet] getName]
    $inst swapMaster [$db findMaster $cts(gate_cell)]
  }
}

# ----------------------------------------------------------------------------
# Distribution level
# ----------------------------------------------------------------------------

# A region with more second-level sinks than one buffer can drive, or
# spread over more than cts(distribution_span) um, gets a level of
# clkbuf_16 between tap and sinks, each over a group of up to
# cts(distribution_size) sinks within cts(distribution_span) um
set distribution 0
dict for {region members} $second {
  set tap_net [dict get $out_net clk_tap_$region]
  set groups [split_groups $members $cts(distribution_size) $cts(distribution_span)]
  if {[llength $groups] == 1} {
    foreach member $members {
      [lindex $member 0] connect $tap_net
    }
    continue
  }

  set index 0
  foreach group $groups {
    lassign [group_center $group] x y
    set inst [clock_buffer clk_dist_${region}_[incr index] $cts(tap_buffer) $x $y]
    [$inst findITerm A] connect $tap_net
    foreach member $group {
      [lindex $member 0] connect [[$inst findITerm X] getNet]
    }
    incr distribution
  }
}
global_connect
puts "Clock trunk: [llength $trunk_cells] cells, $distribution distribution buffers, [llength $match_nets] matched and [llength $gate_nets] gated nets"

# ----------------------------------------------------------------------------
# Trim stages
# ----------------------------------------------------------------------------

# Clock pins below a net: registers and macro clock pins, found through
# buffers, inverters and gates
proc sinks_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          lappend found $iterm
          continue
        }
        set output {}
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {[$master isSequential] && ![is_clock_gate_master [$master getName]]} {
          lappend found $iterm
        } elseif {$output ne ""} {
          lappend next $output
        }
      }
    }
    set nets $next
  }
  return $found
}

# Spare flops on the free clock tree. A spare joins the nearest free leaf
# (a matched stage's net or a leaf below it) that keeps its slew within
# cts(spare_slew) at ss by the placement estimate and gains no more than
# cts(spare_slew_rise) by the spare, among the nearest cts(spare_tries).
# Where none has room, the spare takes a cts(spare_buffer) of its own at the
# nearest pin of the nearest free clock net, a tap's included, so that the
# buffer and not the leaf drives the spare's wire; later spares may join
# that buffer's net. Trunk nets, trims, nets behind a gate and the change
# order's reserved group take no spare.
# Far spares on full leaves spread their wire over a region: thirteen on
# the band's west end's one free leaf once took it to 0.40 ns at tt, spares
# on tap nets took five of them over 150 ps at tt, and spares on the
# nearest leaf with the least slew left 225 register clock pins over it.
proc free_clock_nets {} {
  set found {}
  set nets {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[string match clk_tap_* $name] && ![string match *_trim_* $name]} {
      lappend nets [list [[$inst findITerm X] getNet] 0]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach entry $nets {
      lassign $entry net leaf
      lappend found $entry
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate_master [[$inst getMaster] getName]] || [string match *_trim_* [$inst getName]]
            || [string match clk_match_*_reserve [$inst getName]]} continue
        set output [$inst findITerm X]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          set below [expr {$leaf || [string match clk_match_* [$inst getName]]}]
          lappend next [list [$output getNet] $below]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc distance_to {spots x y} {
  set best {}
  foreach spot $spots {
    set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance {*}$spot]
    }
  }
  return $best
}

proc attach_spares {spare_pins} {
  global cts
  set places {}
  foreach entry [free_clock_nets] {
    lassign $entry net leaf
    set spots [lmap iterm [$net getITerms] {cell_center [$iterm getInst]}]
    lappend places [list $net $leaf $spots]
  }
  estimate_parasitics -placement
  set buffers 0
  foreach iterm $spare_pins {
    set spare [[$iterm getInst] getName]
    lassign [cell_center [$iterm getInst]] x y
    set ranked {}
    foreach place $places {
      lassign $place net leaf spots
      lappend ranked [list $net $leaf {*}[distance_to $spots $x $y]]
    }
    set ranked [lsort -real -index 2 $ranked]
    set chosen ""
    set tries 0
    foreach candidate $ranked {
      lassign $candidate net leaf
      if {!$leaf} continue
      if {[incr tries] > $cts(spare_tries)} break
      set before [net_slew $net]
      $iterm connect $net
      estimate_parasitics -placement
      set after [net_slew $net]
      $iterm disconnect
      if {$after <= $cts(spare_slew) && $after - $before <= $cts(spare_slew_rise)} {
        set chosen $net
        break
      }
    }
    if {$chosen ne ""} {
      $iterm connect $chosen
      continue
    }
    # A buffer of its own at the nearest pin of the nearest free clock net
    lassign [lindex $ranked 0] net leaf distance spot_x spot_y
    set buffer [clock_buffer clk_spare_$spare $cts(spare_buffer) $spot_x $spot_y]
    [$buffer findITerm A] connect $net
    set own [[$buffer findITerm X] getNet]
    $iterm connect $own
    incr buffers
    lappend places [list $own 1 [list [list $spot_x $spot_y] [list $x $y]]]
    estimate_parasitics -placement
    set slew [net_slew $own]
    puts [format "Spare flop %s on its own buffer from %s, %.0f um, %.3f ns" $spare [$net getName] $distance $slew]
  }
  if {$buffers} {
    detailed_placement
  }
  estimate_parasitics -placement
  return [list [llength $spare_pins] $buffers]
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Mean arrival at ss and ff of the sinks below each tap
proc tap_arrivals {taps} {
  set result {}
  foreach tap $taps {
    set name [lindex $tap 0]
    set net [[[$::block findInst $name] findITerm X] getNet]
    set sums {0.0 0.0}
    set count 0
    foreach iterm [sinks_below $net] {
      set pin [iterm_pin $iterm]
      set times [list [clock_pin_arrival $pin clk func_slow] [clock_pin_arrival $pin clk func_fast]]
      if {"" in $times} continue
      set sums [lmap sum $sums time $times {expr {$sum + $time}}]
      incr count
    }
    if {$count} {
      dict set result $name [list {*}[lmap sum $sums {expr {$sum / $count}}] $count]
    }
  }
  return $result
}

# Early taps take a chain of delay cells at their input. The register
# regions are brought to the mean of the datapath block's registers, and
# the macro clock pins to that mean plus cts(macro_offset). The matched
# stages follow in later rounds, so that free registers come to the same
# mean as gated ones. Each chain is the mix of cts(trim_cells) whose delays
# at ss and ff come nearest the shortfall at both corners, since the cells
# scale between the corners unlike the register paths they stand in for.
# Each round trims what the one before left.
proc trim_mixes {cells} {
  if {![llength $cells]} {
    return [list {}]
  }
  lassign [lindex $cells 0] cell slow fast limit
  set result {}
  foreach rest [trim_mixes [lrange $cells 1 end]] {
    for {set count 0} {$count <= $limit} {incr count} {
      lappend result [concat [lrepeat $count [list $cell $slow $fast]] $rest]
    }
  }
  return $result
}

proc trim_chain {short_slow short_fast} {
  global cts
  set cells [lmap {cell slow fast limit} $cts(trim_cells) {list $cell $slow $fast $limit}]
  set best [list [expr {max(abs($short_slow), abs($short_fast))}] {}]
  foreach mix [trim_mixes $cells] {
    set slow 0.0
    set fast 0.0
    foreach entry $mix {
      set slow [expr {$slow + [lindex $entry 1]}]
      set fast [expr {$fast + [lindex $entry 2]}]
    }
    set error [expr {max(abs($short_slow - $slow), abs($short_fast - $fast))}]
    if {$error < [lindex $best 0] - 1e-9 || ($error < [lindex $best 0] + 1e-9 && [llength $mix] < [llength [lindex $best 1]])} {
      set best [list $error [lmap entry $mix {lindex $entry 0}]]
    }
  }
  return [lindex $best 1]
}

proc trim_taps {taps matches} {
  global cts
  set trimmed 0
  foreach round {1 2 3} {
    set stages $taps
    if {$round > 1} {
      set stages [concat $taps $matches]
    }
    estimate_parasitics -placement
    set arrivals [tap_arrivals $stages]
    set sums {0.0 0.0}
    set count 0
    dict for {name values} $arrivals {
      if {[string match clk_tap_datapath_* $name]} {
        lassign $values slow fast number
        set sums [list [expr {[lindex $sums 0] + $slow * $number}] [expr {[lindex $sums 1] + $fast * $number}]]
        incr count $number
      }
    }
    lassign [lmap sum $sums {expr {$sum / $count}}] target_slow target_fast
    puts [format "Trim round %d: datapath register mean %.3f ns at ss, %.3f ns at ff" $round $target_slow $target_fast]
    foreach stage $stages {
      lassign $stage name master x y kind
      if {![dict exists $arrivals $name]} continue
      lassign [dict get $arrivals $name] slow fast number
      set offset [expr {$kind eq "macro" ? $cts(macro_offset) : 0.0}]
      foreach {pattern extra} $cts(macro_tap_offsets) {
        if {$kind eq "macro" && [string match $pattern $name]} {
          set offset [expr {$offset + $extra}]
        }
      }
      set short_slow [expr {$target_slow + $offset - $slow}]
      set short_fast [expr {$target_fast + $offset * $target_fast / $target_slow - $fast}]
      set chain {}
      if {$short_slow > $cts(trim_tolerance)} {
        set chain [trim_chain $short_slow $short_fast]
      }
      puts [format "Trim %-60s %5d sinks %.3f / %.3f ns, %+.3f / %+.3f to aim: %s" $name $number $slow $fast \
              $short_slow $short_fast [expr {[llength $chain] ? $chain : "none"}]]
      set input [[$::block findInst $name] findITerm A]
      foreach cell $chain {
        set inst [clock_buffer ${name}_trim_[incr trimmed] $cell $x $y]
        set driver_net [$input getNet]
        $input disconnect
        [$inst findITerm A] connect $driver_net
        $input connect [[$inst findITerm X] getNet]
      }
    }
    global_connect
    detailed_placement
  }
  estimate_parasitics -placement
  return $trimmed
}

# Matched stages in the form of the taps' list, for the trims
proc matched_stages {names} {
  lmap name $names {
    lassign [cell_center [$::block findInst $name]] x y
    list $name $::cts(match_buffer) $x $y match
  }
}
