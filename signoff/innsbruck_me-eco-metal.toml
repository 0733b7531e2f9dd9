# ============================================================================
# innsbruck_me-eco-metal.toml : sign-off configuration of the change order with the STATUS fix
# ============================================================================

include = ["signoff/innsbruck_me.limits.toml", "signoff/innsbruck_me.power.toml",
           "signoff/innsbruck_me.common.toml"]
name    = "innsbruck_me-eco-metal"
design  = "eco/design-eco-metal.json"

# Layout folder of the fixed revision, and of the change order it starts from
[vars]
build = "build/innsbruck_me_eco_metal"
base  = "build/innsbruck_me_eco"
grade = ""

[files]
synth = "$build/synth/netlist.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# A metal-only change: every cell of the change order stays where it is, fill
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
