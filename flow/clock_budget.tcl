# ============================================================================
# clock_budget.tcl : gated macro clocks against their registers
# ============================================================================
# Reads final/final.odb with its extracted parasitics.

source [file join [file dirname [file normalize [info script]]] route_settings.tcl]

set_thread_count $route(threads)
open_routing_stage $final_dir/final.odb
read_final_timing
set_mode func

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Clock arrival at a pin, midway between early and late
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[string first "(clk ^) r " $line] != 0} continue
    lassign [split [lindex $line 3] :] early late
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2.0}]
    }
  }
  error "no clk arrival at [get_full_name $pin] in $scene"
}

# Worst slack of the paths through a set of pins, and its endpoint
proc worst_path {scene delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -scenes $scene -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no path for $args in $scene"
  }
  set worst ""
  foreach path $paths {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

set macros [get_cells -filter "ref_name =~ sky130_sram_*"]
set gates  [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp_*"]

# Mean clock arrival of the edge-triggered registers
proc register_mean {scene} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[string match sky130_sram_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

foreach scene {func_slow func_fast} {
  set mean [register_mean $scene]
  puts [format "Macro clock pins against the register mean of %.3f ns, %s" $mean $scene]
  puts [format "  %-44s %9s %9s" pin clock_ns from_mean_ps]
  set low 1e9
  set high -1e9
  foreach macro $macros {
    foreach port {clk0 clk1} {
      set pin [get_pins -of_objects $macro -filter "name == $port"]
      set arrival [clock_arrival $pin $scene]
      set offset [expr {($arrival - $mean) * 1000.0}]
      set low  [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      puts [format "  %-44s %9.3f %9.1f" [get_full_name $pin] $arrival $offset]
    }
  }
  puts [format "  range %.1f to %.1f ps" $low $high]
}

puts ""
puts "Worst slack by path kind (ns)"
puts [format "  %-52s %-10s %8s  %s" kind scene slack endpoint]
set macro_data   [get_pins -of_objects $macros -filter "direction == output"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name !~ clk*"]
set gate_enables [get_pins -of_objects $gates -filter "name == GATE"]
foreach {kind scene delay query} [list \
    "macro read data to registers, setup"   func_slow max [list -through $macro_data] \
    "macro inputs, setup"                   func_slow max [list -to $macro_inputs] \
    "macro inputs, hold"                    func_fast min [list -to $macro_inputs] \
    "clock gate enables, setup"             func_slow max [list -to $gate_enables] \
    "clock gate enables, hold"              func_fast min [list -to $gate_enables]] {
  lassign [worst_path $scene $delay {*}$query] slack endpoint
  puts [format "  %-52s %-10s %8.3f  %s" $kind $scene $slack $endpoint]
}

# The core reset's assertion is timed by check_reset_timing.tcl
