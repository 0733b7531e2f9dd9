# ============================================================================
# report_growth.tcl : cell area of one stage by insertion kind
# ============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage $::env(ME_STAGE)
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Kinds by instance name
# ----------------------------------------------------------------------------

# Cells of the synthesized netlist keep their names. Layout names the cells
# it inserts by the step: port buffers (input, output), design repair
# (rebuffer, load_slew, max_cap, wire), setup repair (remap swaps, sizing),
# hold repair (hold), the clock tree (clkbuf, clkload), antenna repair
# (antbuf, antload, ANTENNA), taps and fill.
set kinds {
  port     {^(input|output)[0-9]}
  repair   {^(rebuffer|load_slew|max_cap|max_length|wire|split|fanout)[0-9]}
  remap    {^remap[0-9]}
  hold     {^hold[0-9]}
  clock    {^(clkbuf|clkload|cts)}
  antenna  {^(antbuf|antload|ANTENNA)}
  tap      {^TAP}
  fill     {^FILLER}
}

foreach {kind pattern} [concat $kinds {netlist {}}] {
  set count($kind) 0
  set area($kind)  0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set kind netlist
  foreach {name pattern} $kinds {
    if {[regexp $pattern [$inst getName]]} {
      set kind $name
      break
    }
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# ----------------------------------------------------------------------------
# One line a stage
# ----------------------------------------------------------------------------

set cells 0.0
set line [format "GROWTH %-28s" $stage]
foreach kind {netlist port repair remap hold clock antenna tap fill} {
  if {$kind ni {tap fill}} {
    set cells [expr {$cells + $area($kind)}]
  }
  append line [format " %s=%d/%.0f" $kind $count($kind) $area($kind)]
}
puts "$line cells=[format %.0f $cells]"
