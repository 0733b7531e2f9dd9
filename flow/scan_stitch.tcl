# ============================================================================
# scan_stitch.tcl : scan chains by clock domain and location
# ============================================================================

# Sourced by place.tcl after the first global placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Follow a clock pin back through buffers, inverters and clock gates to a
# port. Returns {port inverted gated}, or {} where the clock comes from logic.
proc clock_source {net} {
  set inverted 0
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return {}
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $inverted $gated]
      }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(s?dlclkp|dlclkp)_} $master]} {
      set net [[$inst findITerm CLK] getNet]
      set gated 1
    } elseif {[regexp {__(clk)?inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set inverted [expr {!$inverted}]
    } elseif {[regexp {__(clk)?buf_|__clkdlybuf} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# Spare flops stay out of the chains
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  set source [clock_source [$clock_pin getNet]]
  if {$source eq ""} {
    error "no clock port found behind [$inst getName]"
  }
  lassign $source port inverted gated
  set falling [expr {$falling ^ $inverted}]
  lassign [$inst getLocation] x y
  lappend domain($port) [list $inst $x $y $falling $gated]
}

foreach port [array names domain] {
  if {$port ni [list $scan(clk_port) $scan(rclk_port)]} {
    error "[llength $domain($port)] flops are clocked from $port, which has no chain"
  }
}

# ----------------------------------------------------------------------------
# Order
# ----------------------------------------------------------------------------

# Flops are taken along a serpentine over bands 50 um tall, so that each
# chain covers one stretch of the die. Falling-edge flops lead their chain,
# where they cannot take a bit twice in one cycle.
proc serpentine {flops} {
  set band [expr {50 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc sync_first_stage {inst} {
  global scan
  foreach pattern $scan(sync_first) {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc arrange_chain {members} {
  set falling {}
  set rising {}
  foreach flop $members {
    if {[lindex $flop 3]} {
      lappend falling $flop
    } else {
      lappend rising $flop
    }
  }
  set chain [concat $falling $rising]
  # No chain ends on a synchronizer's first stage: such a flop moves to the
  # front, where the crossing check does not see it as a capture point.
  set last [expr {[llength $chain] - 1}]
  while {$last > 0 && [sync_first_stage [lindex [lindex $chain end] 0]]} {
    set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
    incr last -1
  }
  if {[sync_first_stage [lindex [lindex $chain end] 0]]} {
    error "every flop of a chain is a synchronizer first stage"
  }

  # The ends are port registers of scan_in and scan_out. Behind a clock
  # gate their subtree can arrive over 0.3 ns after the mean, so the flop
  # outside a gate nearest to each end in chain order takes its place.
  set lead [llength $falling]
  if {$lead == 0 && [lindex $chain 0 4]} {
    for {set i 1} {$i < [llength $chain]} {incr i} {
      if {![lindex $chain $i 4]} {
        set chain [linsert [lreplace $chain $i $i] 0 [lindex $chain $i]]
        break
      }
    }
  }
  if {[lindex $chain end 4]} {
    for {set i [expr {[llength $chain] - 2}]} {$i > 0} {incr i -1} {
      set flop [lindex $chain $i]
      if {![lindex $flop 4] && ![lindex $flop 3] && ![sync_first_stage [lindex $flop 0]]} {
        set chain [concat [lreplace $chain $i $i] [list $flop]]
        break
      }
    }
  }
  return $chain
}

# Flops that may end a chain: rising edge, outside the clock gates, and no
# synchronizer's first stage
proc end_flop {flop} {
  return [expr {![lindex $flop 3] && ![lindex $flop 4] && ![sync_first_stage [lindex $flop 0]]}]
}

proc end_flops {flops} {
  set count 0
  foreach flop $flops {
    incr count [end_flop $flop]
  }
  return $count
}

set chains {}
set ordered [serpentine $domain($scan(clk_port))]
set total [llength $ordered]
set members {}
for {set i 0} {$i < $scan(clk_chains)} {incr i} {
  set first [expr {($total * $i) / $scan(clk_chains)}]
  set last  [expr {($total * ($i + 1)) / $scan(clk_chains) - 1}]
  set indices {}
  for {set index $first} {$index <= $last} {incr index} {
    lappend indices $index
  }
  lappend members $indices
}

# A stretch of gated flops alone (the vector register file) would leave a
# chain's ends behind a clock gate, whose subtree can arrive 0.3 ns after
# the mean. Such a chain trades its outer flops for the nearest free flops
# of chains that have more than two, so that chain lengths stay.
proc free_count {indices} {
  global ordered
  return [end_flops [lmap index $indices {lindex $ordered $index}]]
}

for {set i 0} {$scan(trade_ends) && $i < $scan(clk_chains)} {incr i} {
  set own [lindex $members $i]
  set low  [lindex $own 0]
  set high [lindex $own end]
  for {set step 1} {[free_count $own] < 2 && $step < $total} {incr step} {
    foreach candidate [list [expr {$high + $step}] [expr {$low - $step}]] {
      if {[free_count $own] >= 2 || $candidate < 0 || $candidate >= $total} continue
      if {![end_flop [lindex $ordered $candidate]]} continue
      set other [lsearch -index 0 [lmap indices $members {list [expr {$candidate in $indices}]}] 1]
      if {$other == $i || [free_count [lindex $members $other]] <= 2} continue
      # The outer gated flop on the candidate's side goes the other way
      set given [expr {$candidate > $high ? [lindex $own end] : [lindex $own 0]}]
      if {[end_flop [lindex $ordered $given]]} {
        set given [expr {$candidate > $high ? [lindex $own 0] : [lindex $own end]}]
      }
      set theirs [lindex $members $other]
      lset theirs [lsearch $theirs $candidate] $given
      lset own [lsearch $own $given] $candidate
      lset members $other [lsort -integer $theirs]
      set own [lsort -integer $own]
      lset members $i $own
      puts "Scan chain $i takes [[lindex $ordered $candidate 0] getName] from chain $other for its ends"
    }
  }
}

for {set i 0} {$i < $scan(clk_chains)} {incr i} {
  set flops [lmap index [lindex $members $i] {lindex $ordered $index}]
  if {[end_flops $flops] < 2} {
    puts "WARNING: scan chain $i has [end_flops $flops] free flops for its ends"
  }
  lappend chains [list $i [arrange_chain $flops]]
}
if {[info exists domain($scan(rclk_port))]} {
  lappend chains [list $scan(rclk_chain) [arrange_chain [serpentine $domain($scan(rclk_port))]]]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

proc q_net {block inst} {
  set q_iterm [$inst findITerm Q]
  if {$q_iterm eq "NULL"} {
    set q_iterm [$inst findITerm Q_N]
  }
  set net [$q_iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $q_iterm connect $net
  }
  return $net
}

# scan_out leaves its tie in the synthesized netlist for the chain's last Q.
# A tie cell left without loads is removed.
proc free_output {block name} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq "NULL"} {
    return $bterm
  }
  $bterm disconnect
  if {[llength [$old getBTerms]] == 0} {
    set drivers {}
    set loads 0
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach inst $drivers {
        set used 0
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $old} {
            set used 1
          }
        }
        if {!$used && [string match *__conb_* [[$inst getMaster] getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  return $bterm
}

file mkdir $place_dir
set chain_file [open $place_dir/scan_chains.txt w]
foreach item $chains {
  lassign $item index members
  set previous [port_net $block "scan_in\[$index\]"]
  foreach flop $members {
    set scd [[lindex $flop 0] findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [q_net $block [lindex $flop 0]]
  }
  set bterm [free_output $block "scan_out\[$index\]"]
  $bterm connect $previous
  set first [[lindex [lindex $members 0] 0] getName]
  set last  [[lindex [lindex $members end] 0] getName]
  puts $chain_file [format "%d %5d %s %s" $index [llength $members] $first $last]
  puts [format "Scan chain %d: %d flops, %s to %s" $index [llength $members] $first $last]
}
close $chain_file
