# ============================================================================
# clock_plan.tcl : clk trunk and tap positions from the floorplan
# ============================================================================

# Shared by the clock tree stage, which builds the plan, and by the clock
# tree check, which holds a finished layout to it. Every position follows
# from the clk pin, the macros, the core area and the floorplan's keep-outs,
# never from the placed cells, so every layout of one floorplan gets the
# same trunk.

proc plan_um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plan_box {box} {
  list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]
}

proc plan_center {box} {
  lassign $box x0 y0 x1 y1
  list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

# ----------------------------------------------------------------------------
# Floorplan by query
# ----------------------------------------------------------------------------

# Macro rows, channels and the datapath block. The datapath block lies
# between the two middle memories and between the bank rows.
proc plan_floorplan {} {
  global ref_master mem_master spare
  set block [ord::get_db_block]
  set core [plan_box [$block getCoreArea]]
  lassign $core core_x0 core_y0 core_x1 core_y1
  set middle_y [expr {($core_y0 + $core_y1) / 2.0}]

  set south_top $core_y0
  set north_bottom $core_y1
  set banks_x0 $core_x1
  set banks_x1 $core_x0
  set memories {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $ref_master} {
      lassign [plan_box [$inst getBBox]] x0 y0 x1 y1
      set banks_x0 [expr {min($banks_x0, $x0)}]
      set banks_x1 [expr {max($banks_x1, $x1)}]
      if {$y1 < $middle_y} {
        set south_top [expr {max($south_top, $y1)}]
      } else {
        set north_bottom [expr {min($north_bottom, $y0)}]
      }
    } elseif {$master eq $mem_master} {
      lappend memories [plan_box [$inst getBBox]]
    }
  }
  set memories [lsort -real -index 0 $memories]
  lassign [lindex $memories 0] west_x0 west_y0 west_x1 west_y1
  lassign [lindex $memories end] east_x0 east_y0 east_x1 east_y1
  set strip $spare(read_strip)

  dict set plan core $core
  dict set plan datapath [list $west_x1 $south_top $east_x0 $north_bottom]
  dict set plan read_strips [list \
    [list $banks_x0 $south_top $banks_x1 [expr {$south_top + $strip}]] \
    [list $banks_x0 [expr {$north_bottom - $strip}] $banks_x1 $north_bottom]]
  # Centre line of the west channel, and the channels below and above the
  # middle memories clear of the read strips
  dict set plan x_west  [expr {($core_x0 + $banks_x0) / 2.0}]
  dict set plan south_channel [list [expr {$south_top + $strip}] $west_y0]
  dict set plan north_channel [list $west_y1 [expr {$north_bottom - $strip}]]
  dict set plan banks_x1 $banks_x1
  dict set plan south_strip_top [expr {$south_top + $strip}]
  dict set plan north_strip_bottom [expr {$north_bottom - $strip}]
  dict set plan memories $memories
  return $plan
}

# Areas that no trunk cell may take, each with a margin: the macros, the
# keep-out, the change order's area (the soft blockage inside the datapath
# block), the read strips and the spare clusters. The soft blockages of the
# pin gaps and edge channels keep only the placer out and are open to it.
proc plan_keep_outs {plan margin} {
  set block [ord::get_db_block]
  lassign [dict get $plan datapath] dp_x0 dp_y0 dp_x1 dp_y1
  set areas {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend areas [plan_box [$inst getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    lassign [plan_box [$blockage getBBox]] x0 y0 x1 y1
    if {![$blockage isSoft] || ($x0 >= $dp_x0 && $x1 <= $dp_x1 && $y0 >= $dp_y0 && $y1 <= $dp_y1)} {
      lappend areas [list $x0 $y0 $x1 $y1]
    }
  }
  foreach strip [dict get $plan read_strips] {
    lappend areas $strip
  }
  set clusters {}
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName] -> index]} continue
    lassign [plan_box [$inst getBBox]] x0 y0 x1 y1
    if {[dict exists $clusters $index]} {
      lassign [dict get $clusters $index] a0 b0 a1 b1
      set x0 [expr {min($x0, $a0)}]
      set y0 [expr {min($y0, $b0)}]
      set x1 [expr {max($x1, $a1)}]
      set y1 [expr {max($y1, $b1)}]
    }
    dict set clusters $index [list $x0 $y0 $x1 $y1]
  }
  dict for {index box} $clusters {
    lappend areas $box
  }
  return [lmap box $areas {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
  }]
}

# ----------------------------------------------------------------------------
# Free lines
# ----------------------------------------------------------------------------

# Free stretches of the interval low..high along one axis, where a line
# across from first to second on the other axis meets none of the boxes
proc plan_free_stretches {axis low high first second boxes} {
  set taken {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$axis eq "y"} {
      if {$x1 < $first || $x0 > $second} continue
      lappend taken [list $y0 $y1]
    } else {
      if {$y1 < $first || $y0 > $second} continue
      lappend taken [list $x0 $x1]
    }
  }
  set free {}
  set start $low
  foreach span [lsort -real -index 0 $taken] {
    lassign $span a b
    if {$b <= $start} continue
    if {$a >= $high} break
    if {$a > $start} {
      lappend free [list $start $a]
    }
    set start [expr {max($start, $b)}]
  }
  if {$start < $high} {
    lappend free [list $start $high]
  }
  return $free
}

# Middle of the widest free stretch, for a corridor along a channel
proc plan_corridor {axis low high first second boxes} {
  set best {}
  foreach span [plan_free_stretches $axis $low $high $first $second $boxes] {
    lassign $span a b
    if {$best eq "" || $b - $a > [lindex $best 1] - [lindex $best 0]} {
      set best $span
    }
  }
  if {$best eq ""} {
    error "no free corridor on $axis from $low to $high"
  }
  expr {([lindex $best 0] + [lindex $best 1]) / 2.0}
}

# Free position nearest to the aim, at least clear of the boxes by the
# width of a cell, for a line across from first to second
proc plan_free_line {axis aim first second boxes clearance} {
  set best {}
  foreach span [plan_free_stretches $axis -1e6 1e6 $first $second $boxes] {
    lassign $span a b
    set a [expr {$a + $clearance}]
    set b [expr {$b - $clearance}]
    if {$a > $b} continue
    set spot [expr {min(max($aim, $a), $b)}]
    if {$best eq "" || abs($spot - $aim) < abs($best - $aim)} {
      set best $spot
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Legal spots
# ----------------------------------------------------------------------------

# Nearest spot to x, y on a row, on the site grid and clear of the keep-outs
# and of fixed cells, for a cell of the given width. Rows are searched
# outward from the nearest, sites outward from x.
proc plan_spot {x y width keep_outs taken} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    lassign [plan_box [$row getBBox]] x0 y0 x1 y1
    set site [plan_um [$row getSpacing]]
    lappend rows [list [expr {abs(($y0 + $y1) / 2.0 - $y)}] $x0 $y0 $x1 $y1 $site [$row getOrient]]
  }
  foreach row [lrange [lsort -real -index 0 $rows] 0 60] {
    lassign $row distance x0 y0 x1 y1 site orient
    set near {}
    foreach box [concat $keep_outs $taken] {
      if {$y0 < [lindex $box 3] && $y1 > [lindex $box 1]} {
        lappend near $box
      }
    }
    for {set step 0} {$step < 400} {incr step} {
      foreach sign {1 -1} {
        set left [expr {$x0 + round(($x - $width / 2.0 - $x0) / $site + $sign * $step) * $site}]
        set right [expr {$left + $width}]
        if {$left < $x0 || $right > $x1} continue
        set clear 1
        foreach box $near {
          lassign $box a0 b0 a1 b1
          if {$left < $a1 && $right > $a0} {
            set clear 0
            break
          }
        }
        if {$clear} {
          return [list $left $y0 $orient $y1]
        }
      }
    }
  }
  error "no legal spot for a clock cell near $x $y"
}

# Fixed cells in the rows, as boxes, so that trunk cells keep off them
proc plan_fixed_cells {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    lappend boxes [plan_box [$inst getBBox]]
  }
  return $boxes
}

# ----------------------------------------------------------------------------
# Taps of the macro clock pins
# ----------------------------------------------------------------------------

# Each macro clock pin is driven by its own gate beside it. Pins of
# neighbouring macros that face one gap share a tap, and each middle
# memory's pins get taps of their own.
proc plan_macro_taps {plan pair_distance} {
  global mem_master
  set block [ord::get_db_block]
  lassign [dict get $plan datapath] dp_x0 dp_y0 dp_x1 dp_y1
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    lassign [plan_box [$inst getBBox]] x0 y0 x1 y1
    foreach iterm [$inst getITerms] {
      if {![string match clk* [[$iterm getMTerm] getName]]} continue
      lassign [plan_center [plan_box [$iterm getBBox]]] px py
      # Edge that the pin is on
      set edges [list west [expr {abs($px - $x0)}] east [expr {abs($px - $x1)}] \
                      south [expr {abs($py - $y0)}] north [expr {abs($py - $y1)}]]
      set edge [lindex [lsort -real -stride 2 -index 1 $edges] 0]
      lappend pins [list [$inst getName] [$iterm getMTerm] $px $py $edge \
                         [expr {[$master getName] eq $mem_master}]]
    }
  }

  # Pair neighbours on one edge line; memory pins stay alone
  set taps {}
  set used {}
  foreach pin $pins {
    lassign $pin name mterm px py edge memory
    if {"$name/[$mterm getName]" in $used} continue
    set group [list $pin]
    lappend used "$name/[$mterm getName]"
    if {!$memory} {
      foreach other $pins {
        lassign $other name2 mterm2 qx qy edge2 memory2
        if {$memory2 || "$name2/[$mterm2 getName]" in $used} continue
        if {abs($qy - $py) < 1.0 && abs($qx - $px) <= $pair_distance} {
          lappend group $other
          lappend used "$name2/[$mterm2 getName]"
        }
      }
    }
    # The tap stands on the corridor of its half of the die, above or below
    # the gap or edge by which its wire reaches the pins, so that the trunk
    # runs straight and the tap's own wire takes the turn
    set xs [lmap member $group {lindex $member 2}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    if {$edge eq "west"} {
      set x [expr {abs($px - $dp_x1) < 1.0 ? $dp_x1 - 10.0 : [dict get $plan x_west]}]
    } elseif {$edge eq "east"} {
      set x [expr {abs($px - $dp_x0) < 1.0 ? $dp_x0 + 10.0 : [dict get $plan x_east]}]
    }
    set y [expr {$py < ($dp_y0 + $dp_y1) / 2.0 ? [dict get $plan y_south] : [dict get $plan y_north]}]
    set label [join [lmap member $group {
      regsub -all {[^A-Za-z0-9]+} "[lindex $member 0]_[[lindex $member 1] getName]" _
    }] _]
    lappend taps [list [string trim $label _] $x $y $group]
  }
  return $taps
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# Register regions and their tap positions: the four quarters of the
# datapath block, and the south and north halves of the band and the
# columns west and east of it
proc plan_regions {plan} {
  lassign [dict get $plan datapath] x0 y0 x1 y1
  lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
  set xm [expr {($x0 + $x1) / 2.0}]
  set ym [expr {($y0 + $y1) / 2.0}]
  set west_x [expr {($core_x0 + $x0) / 2.0}]
  set east_x [expr {($x1 + $core_x1) / 2.0}]
  list \
    datapath_sw [list $x0 $y0 $xm $ym] [expr {($x0 + $xm) / 2.0}] [expr {($y0 + $ym) / 2.0}] \
    datapath_se [list $xm $y0 $x1 $ym] [expr {($xm + $x1) / 2.0}] [expr {($y0 + $ym) / 2.0}] \
    datapath_nw [list $x0 $ym $xm $y1] [expr {($x0 + $xm) / 2.0}] [expr {($ym + $y1) / 2.0}] \
    datapath_ne [list $xm $ym $x1 $y1] [expr {($xm + $x1) / 2.0}] [expr {($ym + $y1) / 2.0}] \
    west_south  [list $core_x0 $core_y0 $x0 $ym] $west_x [dict get $plan y_south] \
    west_north  [list $core_x0 $ym $x0 $core_y1] [dict get $plan x_west] [dict get $plan y_north] \
    east_south  [list $x1 $core_y0 $core_x1 $ym] $east_x [dict get $plan y_south] \
    east_north  [list $x1 $ym $core_x1 $core_y1] $east_x [dict get $plan y_north]
}

# The trunk is drawn as straight runs, so that the router has no reason to
# take a trunk wire through a keep-out. Runs follow corridors along the
# channels below and above the middle memories, clear of the read strips
# and the spare clusters, and columns through the datapath block clear of
# the clusters and of the change order's area. Every tap stands on a run,
# and its own wire takes the turn to its sinks. The clk pin feeds three
# cells in the west channel: the pin cell and the north head at the north
# corridor and the branch cell at the south corridor. The pin cell drives
# two roots on the north corridor, above the columns of the datapath
# block's quarters. Each root drives the taps of its column, the west
# root's column also the two halves of the band's west end, and the east
# root's column the two halves of the east column, the south head and a
# north-east head. Every register region thus shares the pin cell and a
# root with the others, which the timer credits against its derates. The
# north head drives the north half's macro taps up to the east column, the
# north-east head those beyond it, the branch cell the macro taps of the
# band's west end, and the south head the other macro taps of the south
# half.
# So no two trunk runs share the corridor east of the middle memory's
# corner. The north corridor carries the long run west of the datapath
# block, because the south one is narrowed there by the spare clusters
# beside the read strip.
proc clock_plan {trunk_master tap_master macro_tap_master pair_distance margin} {
  set block [ord::get_db_block]
  set plan [plan_floorplan]
  set keep_outs [plan_keep_outs $plan $margin]
  lassign [dict get $plan core] core_x0 core_y0 core_x1 core_y1
  lassign [dict get $plan datapath] dp_x0 dp_y0 dp_x1 dp_y1
  set width [dict create]
  foreach master [list $trunk_master $tap_master $macro_tap_master] {
    dict set width $master [plan_um [[[ord::get_db] findMaster $master] getWidth]]
  }
  set clearance [expr {[dict get $width $trunk_master] + 1.0}]

  # Corridors and the east column
  dict set plan y_south [plan_corridor y {*}[dict get $plan south_channel] $core_x0 $core_x1 $keep_outs]
  dict set plan y_north [plan_corridor y {*}[dict get $plan north_channel] $core_x0 $core_x1 $keep_outs]
  set y_south [dict get $plan y_south]
  set y_north [dict get $plan y_north]
  set keep_out_x0 $core_x1
  foreach blockage [$block getBlockages] {
    lassign [plan_box [$blockage getBBox]] b0 c0 b1 c1
    if {$b1 >= $core_x1 - 1.0 && $c1 >= $core_y1 - 1.0} {
      set keep_out_x0 [expr {min($keep_out_x0, $b0)}]
    }
  }
  dict set plan x_east [plan_free_line x [expr {([dict get $plan banks_x1] + $keep_out_x0) / 2.0}] \
                          $core_y0 $core_y1 $keep_outs 1.0]
  set x_west [dict get $plan x_west]

  # Columns of the datapath block's quarters
  set x_mid [expr {($dp_x0 + $dp_x1) / 2.0}]
  set y_mid [expr {($dp_y0 + $dp_y1) / 2.0}]
  set x_left  [plan_free_line x [expr {($dp_x0 + $x_mid) / 2.0}] $y_south $y_north $keep_outs $clearance]
  set x_right [plan_free_line x [expr {($x_mid + $dp_x1) / 2.0}] $y_south $y_north $keep_outs $clearance]

  set pin [$block findBTerm clk]
  foreach bpin [$pin getBPins] {
    lassign [plan_center [plan_box [$bpin getBBox]]] pin_x pin_y
  }

  # Trunk cells and the cell that drives each
  set cells {}
  lappend cells [list clk_trunk_pin       $trunk_master $x_west $y_north port]
  lappend cells [list clk_trunk_north     $trunk_master $x_west $y_north port]
  lappend cells [list clk_trunk_branch    $trunk_master $x_west $y_south port]
  lappend cells [list clk_trunk_root_west $trunk_master $x_left $y_north clk_trunk_pin]
  lappend cells [list clk_trunk_root_east $trunk_master $x_right $y_north clk_trunk_pin]
  lappend cells [list clk_trunk_south     $trunk_master $x_right $y_south clk_trunk_root_east]
  lappend cells [list clk_trunk_north_east $trunk_master $x_right $y_north clk_trunk_root_east]

  # Register region taps
  set taps {}
  foreach {region box x y} [plan_regions $plan] {
    switch $region {
      datapath_sw { set x $x_left;  set driver clk_trunk_root_west }
      datapath_nw { set x $x_left;  set driver clk_trunk_root_west }
      datapath_se { set x $x_right; set driver clk_trunk_root_east }
      datapath_ne { set x $x_right; set driver clk_trunk_root_east }
      east_north  { set x $x_right; set driver clk_trunk_root_east }
      east_south  { set x $x_right; set driver clk_trunk_root_east }
      west_north  { set x $x_left;  set driver clk_trunk_root_west }
      west_south  { set x $x_left;  set driver clk_trunk_root_west }
    }
    lappend taps [list clk_tap_$region $tap_master $x $y region $region $box $driver]
  }

  # Macro taps: the north half's on the north head, or east of the east
  # column on the east root's north head, the band's west end's on the
  # branch cell in the west channel, the rest on the south head
  foreach tap [plan_macro_taps $plan $pair_distance] {
    lassign $tap label x y group
    if {$y > $y_mid && $x > $x_right} {
      set driver clk_trunk_north_east
    } elseif {$y > $y_mid} {
      set driver clk_trunk_north
    } elseif {$x < $dp_x0} {
      set x $x_west
      set driver clk_trunk_branch
    } else {
      set driver clk_trunk_south
    }
    lappend taps [list clk_tap_$label $macro_tap_master $x $y macro $group {} $driver]
  }
  foreach tap $taps {
    lassign $tap name master x y kind what box driver
    lappend cells [list $name $master $x $y $driver]
  }

  # Legal spots in list order
  set taken [plan_fixed_cells]
  set placed {}
  foreach cell $cells {
    lassign $cell name master x y driver
    lassign [plan_spot $x $y [dict get $width $master] $keep_outs $taken] left bottom orient top
    set right [expr {$left + [dict get $width $master]}]
    lappend taken [list $left $bottom $right $top]
    lappend placed [list $name $master $left $bottom $orient $driver]
  }
  return [list $placed [lmap tap $taps {lrange $tap 0 6}] $plan]
}
