# =============================================================================
# port0_busy.S : data memory port 0 taken in long runs of stores and me.vld
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 passes. Stores go to words 256 to 319 and me.vld reads words 0 to
# 127, which the fill port writes meanwhile. Runs of 60 and 5 busy cycles
# are parted by one and two free cycles, then by the loop's three.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a1, 0x08(s1)
        li      a0, 0x400
        li      a3, 0
        lui     t1, 0x3C000

pass:
        .set    run, 0
        .rept   4
        .set    slot, 0
        .rept   30
        sw      t1, 4 * ((16 * run + slot) % 64)(a0)
        me_vld  0, 0, a3, 8 * ((16 * run + slot) % 64)
        .set    slot, slot + 1
        .endr
        nop
        .rept   5
        sw      t1, 4 * ((7 * run + slot) % 64)(a0)
        .set    slot, slot + 1
        .endr
        nop
        nop
        .set    run, run + 1
        .endr

        addi    t1, t1, 1
        addi    a1, a1, -1
        bnez    a1, pass
        ebreak
