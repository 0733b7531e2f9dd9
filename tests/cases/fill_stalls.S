# =============================================================================
# fill_stalls.S : timed runs of me.sad and straight fetch
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 passes, PARAM1 the reference row that every me.sad reads. Each
# pass sends three markers: before a run of 48 me.sad, between it and a
# run of 48 straight-line instructions, and after them. The fill port
# writes during the runs, and the marker spacing gives the stall cycles.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a1, 0x08(s1)
        lw      a2, 0x0C(s1)
        li      t0, 0

pass:
        me_out  t0
        .rept   48
        me_sad  0, a2, 0, 1, 0, zero
        .endr
        me_out  t0
        .rept   48
        addi    t1, t1, 1
        .endr
        me_out  t0
        addi    t0, t0, 1
        addi    a1, a1, -1
        bnez    a1, pass
        ebreak
