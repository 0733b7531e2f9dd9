# ============================================================================
# eco_leaves.tcl : clock leaves of the change order's new flops
# ============================================================================

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set flop_pattern $::env(ME_ECO_FLOPS)
set flop_count   $::env(ME_ECO_COUNT)
set slew_bound   $::env(ME_ECO_LEAF_SLEW)

set_thread_count $route(threads)
open_routing_stage $final_dir/final.odb
read_final_timing
set block [ord::get_db_block]
set failures 0

# ----------------------------------------------------------------------------
# Register mean of clk at ss and ff
# ----------------------------------------------------------------------------

set scenes {func_slow func_fast}
set sums {0.0 0.0}
set count 0
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {[is_macro_pin $pin]} continue
  set times [lmap scene $scenes {clock_pin_arrival $pin clk $scene}]
  if {"" in $times} continue
  set sums [lmap sum $sums time $times {expr {$sum + $time}}]
  incr count
}
if {$count == 0} {
  fail "no clk register has an arrival"
  exit 1
}
set means [lmap sum $sums {expr {$sum / $count}}]

# ----------------------------------------------------------------------------
# New flops
# ----------------------------------------------------------------------------

# Slews are those of the first scene, func_slow
puts [format "%-34s %-40s %-30s %5s %8s %8s %8s" flop leaf driver loads slew_ns ss_ps ff_ps]
set found 0
foreach inst [$block getInsts] {
  if {![string match $flop_pattern [$inst getName]]} continue
  incr found
  set iterm [$inst findITerm CLK]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    fail "[$inst getName] has no driven clock net"
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set loads [expr {[llength [$net getITerms]] - 1}]
  set pin [get_pins "[$inst getName]/CLK"]
  set slew [get_property $pin slew_max]
  set times [lmap scene $scenes {clock_pin_arrival $pin clk $scene}]
  if {"" in $times || ![string is double -strict $slew]} {
    fail "[$inst getName] has no clock arrival or slew"
    continue
  }
  set offsets [lmap time $times mean $means {expr {($time - $mean) * 1000.0}}]
  puts [format "%-34s %-40s %-30s %5d %8.3f %+8.1f %+8.1f" [$inst getName] [$net getName] \
          "[$driver getName] ([string map {sky130_fd_sc_hd__ {}} [[$driver getMaster] getName]])" \
          $loads $slew {*}$offsets]
  if {$slew > $slew_bound} {
    fail [format "%s clock slew %.3f ns over the leaf bound of %.3f ns" [$inst getName] $slew $slew_bound]
  }
}
if {$found != $flop_count} {
  fail "$found flops match $flop_pattern, $flop_count expected"
}
puts [format "Register mean of clk: %.3f ns at ss, %.3f ns at ff" {*}$means]
if {$failures} {
  puts "New flop leaves: $failures failures"
  exit 1
}
puts "New flop leaves: within the bound"
