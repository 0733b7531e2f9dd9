# =============================================================================
# held_sad_effects.S : each kind of instruction behind a held me.sad read
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 holds row X in bits 7:0 and the form in bits 15:8, PARAM1 row R.
# Every form sends the marker twelve no-operations ahead of the me.sad that
# clears on row X, then A and B on row R, B with commit and dy 1, as in
# held_sad_vld.S. The form picks the instruction right behind B:
#
#   0  taken branch      4  me.vld
#   1  jal               5  me.out
#   2  store             6  me.best
#   3  load              7  ebreak
#
# WRONG goes out only from a path that must never run. The store's word is
# set to STORE_OLD before the marker, so a lost store reads back as that.
        .equ    MARKER,    0x4D33A5C3
        .equ    WRONG,     0x0BADF00D
        .equ    TARGET,    0x7A26E71C
        .equ    OUT_WORD,  0x0C7E5A11
        .equ    STORE_OLD, 0x5EED0001
        .equ    STORE_NEW, 0x51A7E2D4
        .equ    LOAD_ADDR, 4 * 66
        .equ    STORE_ADDR, 4 * 300

        .macro  held_reads
        me_out  t0
        .rept   12
        nop
        .endr
        me_sad  0, s2, 0, 1, 0, zero
        me_sad  0, s3, 0, 0, 0, zero
        me_sad  0, s3, 0, 0, 1, t2
        .endm

        .macro  best_out
        me_best a3
        me_out  a3
        ebreak
        .endm

        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s2, 0x08(s1)
        lw      s3, 0x0C(s1)
        srli    s4, s2, 8
        andi    s2, s2, 0xFF
        li      t2, 1
        li      s1, 192
        li      t0, MARKER
        li      t5, WRONG
        li      a4, TARGET
        li      a6, OUT_WORD
        li      t4, STORE_NEW
        la      t6, jal_link

        # Vector register 0, rewritten by the me.vld form
        me_vld  0, 0, zero, 0
        me_vld  0, 1, zero, 8

        li      t3, STORE_OLD
        sw      t3, STORE_ADDR(zero)

        # Form
        slli    s4, s4, 2
        la      t3, forms
        add     t3, t3, s4
        jr      t3

forms:
        j       form_branch
        j       form_jal
        j       form_store
        j       form_load
        j       form_vld
        j       form_out
        j       form_best
        j       form_ebreak

form_branch:
        held_reads
        bne     s2, s3, 1f
        me_out  t5
        me_out  t5
1:      me_out  a4
        best_out

form_jal:
        held_reads
        jal     ra, 1f
jal_link:
        me_out  t5
        me_out  t5
1:      me_out  ra
        me_out  t6
        best_out

form_store:
        held_reads
        sw      t4, STORE_ADDR(zero)
        lw      a5, STORE_ADDR(zero)
        me_out  a5
        best_out

form_load:
        held_reads
        lw      a5, LOAD_ADDR(zero)
        me_out  a5
        best_out

form_vld:
        held_reads
        me_vld  0, 0, s1, 64
        me_vget a5, 0, 0
        me_out  a5
        me_vget a5, 0, 1
        me_out  a5
        best_out

form_out:
        held_reads
        me_out  a6
        best_out

form_best:
        held_reads
        best_out

form_ebreak:
        held_reads
        ebreak
        me_out  t5
        me_out  t5
