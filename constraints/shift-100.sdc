# ============================================================================
# shift-100.sdc : scan shift constraints of the 100 MHz speed grade
# ============================================================================

# The same shift at 25 MHz as shift.sdc. Only the crossing and reset bounds,
# one core period, follow the grade's 10.0 ns.
set ::me_grade_period 10.0
source [file join [file dirname [file normalize [info script]]] shift.sdc]
unset ::me_grade_period
