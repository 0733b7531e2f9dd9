# =============================================================================
# hammer.S : one data word and reference row read each cycle
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 passes over data memory word 300 and reference row 40. The
# accumulators are never committed, so the tracker stays empty.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a1, 0x08(s1)
        li      a0, 0x4B0
        li      a2, 40

pass:
        .rept   48
        lw      t0, 0(a0)
        .endr
        me_sad  0, a2, 0, 1, 0, zero
        .rept   47
        me_sad  0, a2, 0, 0, 0, zero
        .endr
        addi    a1, a1, -1
        bnez    a1, pass

        me_out  t0
        ebreak
