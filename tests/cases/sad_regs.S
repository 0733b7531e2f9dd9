# =============================================================================
# sad_regs.S : me.sad, me.vld and me.out leave x registers
# =============================================================================

        .include "custom_ops.inc"

# Registers an offset or a me.vld field can name
        .macro  send_named
        .irp    reg, x1, x2, x3, x4, x5, x6, x7, x8, x9
        me_out  \reg
        .endr
        .endm

        .text
        .globl  _start
_start:

# Vector registers from data memory words 0 to 63
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr

# Known values
        li      x1, 0x1E11A5C3
        li      x2, 0x2D22B4D2
        li      x3, 0x3C33C3E1
        li      x4, 0x4B44D2F0
        li      x5, 0x5A55E10F
        li      x6, 0x6966F01E
        li      x7, 0x78770F2D
        li      x8, 0x87881E3C
        li      x9, 0x96992D4B
        send_named

# Row bases inside window rows 0 to 31, dy 3 for the commit
        li      a0, 8
        li      a1, 3
        li      a2, 12
        li      a4, 20

# Each me.sad right behind a me.vld, at every legal offset. The rs1 and rs2
# fields differ, so a me.sad taken for me.vget reads varied vector data.
        me_vld_field 1, zero, 0x208
        me_sad  0, a0, 0, 1, 0, zero
        me_vld_field 2, zero, 0x210
        me_sad  1, a2, 1, 0, 0, a1
        me_vld_field 3, zero, 0x218
        me_sad  2, a4, 2, 0, 0, zero
        me_vld_field 4, zero, 0x220
        me_sad  3, a0, 3, 0, 0, a1
        me_vld_field 5, zero, 0x228
        me_sad  4, a2, 4, 0, 0, zero
        me_vld_field 6, zero, 0x230
        me_sad  5, a4, 5, 0, 0, a1
        me_vld_field 7, zero, 0x238
        me_sad  6, a0, 6, 0, 0, zero
        me_vld_field 8, zero, 0x240
        me_sad  7, a2, 7, 0, 1, a1
        me_vld_field 9, zero, 0x248

        me_best a3
        me_out  a3
        send_named
        ebreak
