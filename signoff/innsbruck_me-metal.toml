# ============================================================================
# innsbruck_me-metal.toml : sign-off configuration of the base with the STATUS fix
# ============================================================================

include = ["signoff/innsbruck_me.limits.toml", "signoff/innsbruck_me.power.toml",
           "signoff/innsbruck_me.common.toml"]
name    = "innsbruck_me-metal"
design  = "eco/design-metal.json"

# Layout folder of the fixed revision, and of the base it starts from
[vars]
build = "build/innsbruck_me_metal"
base  = "build/innsbruck_me"
grade = ""

[files]
synth = "$build/synth/netlist.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# A metal-only change: every cell of the base stays where it is, fill
# included, and only the changed nets get new wiring on met1 to met4.
[frozen]
start  = "$base/final/final.def"
keep   = ["base_layers", "placement", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]

# No cell added, moved or resized
[[goal]]
figure = "metal_cells_changed"
value  = "cells_added + cells_moved + cells_resized"
max    = 0
