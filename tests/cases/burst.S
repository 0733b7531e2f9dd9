# =============================================================================
# burst.S : result words around a SAD pass and me.best
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 counter words, a SAD pass, then PARAM1 counter words
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      a1, 0x0C(s1)
        li      t0, 0
        lui     t1, 0xB0000

first:
        beqz    a0, pass
        add     t2, t1, t0
        me_out  t2
        addi    t0, t0, 1
        addi    a0, a0, -1
        j       first

# Block from data memory words 0 to 63 against window rows 8 to 23
pass:
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr

        li      a2, 8
        li      a3, 0
        me_sad  0, a2, 0, 1, 0, zero
        .set    row, 1
        .rept   14
        me_sad  0, a2, row, 0, 0, zero
        .set    row, row + 1
        .endr
        me_sad  0, a2, 15, 0, 1, a3

# me.best right behind the commit, then again after the restore
        me_best a4
        me_out  a4
        me_best a4
        me_out  a4

# me.vget right behind the me.vld of its register
        me_vld  5, 0, zero, 0x40
        me_vget a4, 5, 1
        me_out  a4
        me_vget a4, 15, 3
        me_out  a4

second:
        beqz    a1, done
        add     t2, t1, t0
        me_out  t2
        addi    t0, t0, 1
        addi    a1, a1, -1
        j       second

done:
        ebreak
