# ============================================================================
# innsbruck_me-eco.toml : sign-off configuration of the change order
# ============================================================================

include = ["signoff/innsbruck_me.limits.toml", "signoff/innsbruck_me.power.toml",
           "signoff/innsbruck_me.common.toml"]
name    = "innsbruck_me-eco"
design  = "eco/design.json"

# Layout folder of the change order, and of the base it starts from
[vars]
build = "build/innsbruck_me_eco"
base  = "build/innsbruck_me"
grade = ""

[files]
synth = "$build/synth/netlist.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"

# Frozen base layout. Signal wires stop at met4, so via4 and met5 hold
# only the power grid and are compared whole. The frozen check has no kind
# for macros alone or for the lower grid layers, which signal wires share,
# so the change order's own check compares the macros and every special
# wire of the grid with the base.
[frozen]
start  = "$base/final/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
except = ["u_regs.ring_depth*"]
reason = "The eight RING_DEPTH flops are new sinks of existing clock leaf nets. No clock buffer is added or moved."

# Cells the change order may add or move
[[goal]]
figure = "eco_cells_added_moved"
value  = "cells_added + cells_moved"
max    = 400
