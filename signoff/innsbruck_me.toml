# ============================================================================
# innsbruck_me.toml : sign-off configuration of the block
# ============================================================================

include = "signoff/innsbruck_me.limits.toml"
design  = "design.json"

[files]
synth = "build/innsbruck_me/synth/netlist.v"
def   = "build/innsbruck_me/final/final.def"
gds   = "build/innsbruck_me/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Kit macros
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
