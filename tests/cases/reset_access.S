# =============================================================================
# reset_access.S : one kind of access in every cycle until reset
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 picks the loop: 0 fetches alone, 1 loads of data words 0 to 31,
# 2 me.vld of vector registers 0 to 15 from data words 0 to 63, 3 me.sad
# reads of reference row 0 in every cycle, each cleared and committed so
# that the tracker works too, 4 result words counted up from PARAM1. Each
# loop runs until the core is reset or stopped.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      a1, 0x0C(s1)
        beqz    a0, fetches
        li      t0, 1
        beq     a0, t0, loads
        li      t0, 2
        beq     a0, t0, vectors
        li      t0, 3
        beq     a0, t0, reference
        j       results

fetches:
        .rept   32
        addi    t1, t1, 1
        .endr
        j       fetches

loads:
        .set    word, 0
        .rept   32
        lw      t1, 4 * word(zero)
        .set    word, word + 1
        .endr
        j       loads

vectors:
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr
        j       vectors

reference:
        .rept   16
        me_sad  0, zero, 0, 1, 1, zero
        me_sad  7, zero, 0, 1, 1, zero
        .endr
        j       reference

# Eight words in eight cycles a pass
results:
        addi    a2, a1, 1
        addi    a3, a1, 2
        addi    a4, a1, 3
        addi    a5, a1, 4
        addi    a6, a1, 5
        addi    a7, a1, 6
        addi    t2, a1, 7
        me_out  a1
        me_out  a2
        me_out  a3
        me_out  a4
        me_out  a5
        me_out  a6
        me_out  a7
        me_out  t2
        addi    a1, a1, 8
        j       results
