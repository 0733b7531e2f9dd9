# =============================================================================
# ref_reads.S : me.sad reads of reference rows 0 to 31 on every cycle
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 passes over the 32 rows at offsets 0 and 7. The accumulators are
# never committed, so the tracker stays empty.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a1, 0x08(s1)
        li      a2, 0
        li      a3, 16

pass:
        .set    row, 0
        .rept   16
        me_sad  0, a2, row, 1, 0, zero
        me_sad  7, a3, row, 1, 0, zero
        .set    row, row + 1
        .endr
        addi    a1, a1, -1
        bnez    a1, pass
        ebreak
