# ============================================================================
# innsbruck_me-100.toml : sign-off configuration of the 100 MHz grade's base
# ============================================================================

# The base laid out at 10.0 ns, from the same RTL and flow as the 83.3 MHz
# base, with the grade's constraints (constraints/func-100.sdc)
include = ["signoff/innsbruck_me-100.limits.toml", "signoff/innsbruck_me.power.toml",
           "signoff/innsbruck_me.common.toml"]
name    = "innsbruck_me-100"
design  = "design-100.json"

[vars]
build = "build/innsbruck_me_100"
grade = "-100"

[files]
synth = "$build/synth/netlist.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"
