# ============================================================================
# innsbruck_me.toml : sign-off configuration of the block
# ============================================================================

include = ["signoff/innsbruck_me.limits.toml", "signoff/innsbruck_me.power.toml",
           "signoff/innsbruck_me.common.toml"]
design  = "design.json"

[vars]
build = "build/innsbruck_me"
grade = ""

[files]
synth = "$build/synth/netlist.v"
def   = "$build/final/final.def"
gds   = "$build/final/final.gds"
