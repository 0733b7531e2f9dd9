# =============================================================================
# ring_hammer.S : me.sad on one row field, in groups and every cycle
# =============================================================================

        .include "custom_ops.inc"

# PARAM1 is the row base of row field 10, and vector register 10 holds data
# memory words 40 to 43. First PARAM0 groups of sixteen reads at offset 0
# are committed, each group sending its best word. Then the row is read on
# almost every cycle without a commit until PARAM0 is 0, and one committed
# read at offset 3 sends its best word.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s2, 0x08(s1)
        lw      a2, 0x0C(s1)
        me_vld  10, 0, zero, 160
        me_vld  10, 1, zero, 168

group:
        beqz    s2, hammer
        me_sad  0, a2, 10, 1, 0, zero
        .rept   14
        me_sad  0, a2, 10, 0, 0, zero
        .endr
        me_sad  0, a2, 10, 0, 1, zero
        me_best a3
        me_out  a3
        addi    s2, s2, -1
        j       group

hammer:
        me_sad  0, a2, 10, 1, 0, zero
pass:
        .rept   60
        me_sad  0, a2, 10, 0, 0, zero
        .endr
        lw      t0, 0x08(s1)
        bnez    t0, pass

        me_sad  3, a2, 10, 1, 1, zero
        me_best a3
        me_out  a3
        ebreak
