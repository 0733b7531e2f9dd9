# =============================================================================
# held_sad_out.S : a held me.sad read with a me.out right behind it
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 holds row X and PARAM1 row R. Vector registers 0 to 15 are loaded
# from data words 0 to 63. The marker word in t0 goes out twelve
# no-operations ahead of the me.sad that clears on row X, so that the fill
# port can place a word into row R around the read of A. B reads row R
# after A and commits with dy 1. The me.out of x0 right behind B stands
# where held_sad_vld.S has its me.vld, so the marker and its word give the
# cycles from the marker to B's issue and the stall behind a held read.
# The best word goes out last.
        .equ    MARKER, 0x4D33A5C3

        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s2, 0x08(s1)
        lw      s3, 0x0C(s1)
        li      t2, 1
        li      t0, MARKER

        .set    vector, 0
        .rept   16
        me_vld  vector, 0, zero, 16 * vector
        me_vld  vector, 1, zero, 16 * vector + 8
        .set    vector, vector + 1
        .endr

        me_out  t0
        .rept   12
        nop
        .endr
        me_sad  0, s2, 0, 1, 0, zero
        me_sad  0, s3, 0, 0, 0, zero
        me_sad  0, s3, 0, 0, 1, t2
        me_out  zero
        me_out  zero
        me_best a3
        me_out  a3
        ebreak
