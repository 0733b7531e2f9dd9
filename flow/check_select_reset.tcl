# ============================================================================
# check_select_reset.tcl : resets of flops behind macro selects
# ============================================================================

# A flop behind a macro select or a macro clock gate that is cleared
# straight from rst_n would change the select or the port clock
# asynchronously, inside the macro's setup window. Such flops must take the
# synchronized core reset.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

if {[info exists ::env(ME_CHECK_DEF)]} {
  set layout_def $::env(ME_CHECK_DEF)
} else {
  set layout_def $final_dir/final.def
}
if {[info exists ::env(ME_SELECT_REPORT)]} {
  set flop_report $::env(ME_SELECT_REPORT)
} else {
  set flop_report $report_dir/select_reset.txt
}

set select(reset_port)  rst_n
set select(clock_pins)  {clk0 clk1}
set select(select_pins) {csb0 csb1}
set select(reset_pins)  {RESET_B SET_B}

read_physical
read_def $layout_def
set block [ord::get_db_block]
set failures 0

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv)_|__clkdlybuf|__dlygate|__dlymetal|__bufinv_} [[$inst getMaster] getName]]
}

proc is_gate {inst} {
  return [regexp {__s?dlclkp_} [[$inst getMaster] getName]]
}

proc is_storage {inst} {
  return [regexp {__(s|e|se)?df[a-z]+_\d+$|__dl[xr][a-z]*_\d+$|__s?dlclkp_} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Reset pin
# ----------------------------------------------------------------------------

# The port's own net and every net that buffers or inverters copy it to
set port [$block findBTerm $select(reset_port)]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "FAIL: no port $select(reset_port) with a net in $layout_def"
  exit 1
}
set port_nets [list [$port getNet]]
set frontier $port_nets
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![is_repeater $inst]} {
      continue
    }
    foreach output [$inst getITerms] {
      set copy [$output getNet]
      if {[$output isOutputSignal] && $copy ne "NULL" && $copy ni $port_nets} {
        lappend port_nets $copy
        lappend frontier $copy
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Start pins
# ----------------------------------------------------------------------------

set starts {}
set gate_enables 0
set selects 0
set ungated 0
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  foreach pin $select(select_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/$pin is on no net"
      continue
    }
    lappend starts $iterm
    incr selects
  }
  foreach pin $select(clock_pins) {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      fail "[$inst getName]/$pin is on no net"
      continue
    }
    # Back through the clock buffers to a gate or the clock port
    set net [$iterm getNet]
    set gate ""
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      if {[is_gate $cell]} {
        set gate $cell
        break
      }
      if {![is_repeater $cell]} {
        break
      }
      set net [[$cell findITerm A] getNet]
    }
    if {$gate eq ""} {
      incr ungated
      continue
    }
    lappend starts [$gate findITerm GATE]
    incr gate_enables
  }
}
if {$macros == 0 || $selects == 0} {
  fail "no macro chip selects in $layout_def"
}

# ----------------------------------------------------------------------------
# Fan-in
# ----------------------------------------------------------------------------

# Through combinational cells to the pins that store or enter: flops and
# latches, macro outputs, ports and tie cells
set flops [dict create]
set seen [dict create]
set logic 0
set ports [dict create]
set macro_outputs 0
set constants 0
set frontier {}
foreach iterm $starts {
  lappend frontier [$iterm getNet]
}
while {[llength $frontier] > 0} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      dict incr ports [$bterm getName]
    }
  }
  set driver [driver_of $net]
  if {$driver eq ""} {
    continue
  }
  set cell [$driver getInst]
  if {[[$cell getMaster] isBlock]} {
    incr macro_outputs
  } elseif {[is_storage $cell]} {
    dict set flops [$cell getName] $cell
  } elseif {[string match *__conb_* [[$cell getMaster] getName]]} {
    incr constants
  } else {
    incr logic
    foreach input [$cell getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend frontier [$input getNet]
      }
    }
  }
}

if {[dict size $flops] == 0} {
  fail "the fan-in of the selects and gate enables reaches no flop"
}

# ----------------------------------------------------------------------------
# Resets of the flops reached
# ----------------------------------------------------------------------------

set by_reset [dict create]
file mkdir [file dirname $flop_report]
set out [open $flop_report w]
puts $out "# flop reset_pin reset_net"
dict for {name cell} $flops {
  set cleared 0
  foreach pin $select(reset_pins) {
    set iterm [$cell findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    puts $out "$name $pin $net_name"
    incr cleared
    if {$net ne "NULL" && $net in $port_nets} {
      fail "$name: $pin is on $net_name, the net of the $select(reset_port) pin"
      dict incr by_reset "$net_name (pin)"
    } else {
      dict incr by_reset $net_name
    }
  }
  if {$cleared == 0} {
    puts $out "$name - -"
    dict incr by_reset "none"
  }
}
close $out

puts "Select fan-in: $macros macros, $selects chip selects, $gate_enables gate enables, $ungated macro clock pins without a gate"
puts "  [dict size $seen] nets, $logic logic cells, [dict size $flops] flops and latches, $macro_outputs macro outputs,\
  $constants tie outputs, ports [join [lmap {name count} $ports {set name}] {, }]"
puts "  $select(reset_port) nets: [join [lmap net $port_nets {$net getName}] {, }]"
# Each reset net is named with the cell that drives it past the buffers
proc reset_source {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return "no driver"
    }
    set cell [$driver getInst]
    if {![is_repeater $cell]} {
      return "[$cell getName] ([[$cell getMaster] getName])"
    }
    set net [[$cell findITerm A] getNet]
  }
  return "no driver"
}

puts "  Flops by reset net:"
foreach {net_name count} [lsort -stride 2 -index 1 -integer -decreasing $by_reset] {
  set source [expr {$net_name eq "none" ? "" : [reset_source [lindex $net_name 0]]}]
  puts [format "    %6d  %-20s %s" $count $net_name $source]
}
puts "  List of flops in $flop_report"

if {$failures > 0} {
  puts "Select reset check: $failures failures"
  exit 1
}
puts "Select reset check: passed"
exit 0
