# ============================================================================
# func-100.sdc : functional-mode constraints of the 100 MHz speed grade
# ============================================================================

# The same constraints as func.sdc at a core period of 10.0 ns. The port
# budgets stay in ns: 5.4 on the fill port and 4.8 on the result port,
# counted from the register mean, as the specification's 100 MHz grade
# keeps them. Crossings and the raw resets are bounded to 10.0 ns.
set ::me_grade_period 10.0
source [file join [file dirname [file normalize [info script]]] func.sdc]
unset ::me_grade_period
