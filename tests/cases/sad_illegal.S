# =============================================================================
# sad_illegal.S : me.sad at illegal offsets among legal ones
# =============================================================================

        .include "custom_ops.inc"

# Vector registers come from data memory words 0 to 63. Each group ends
# with me.best and me.out, so four best words reach the port. The testbench
# holds the same sequence of operations.
        .text
        .globl  _start
_start:
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr

        li      a2, 0
        li      a3, 40
        li      s2, 1
        li      s3, -2
        li      s4, 3
        li      s5, 0
        li      s6, -8
        li      s7, 8
        li      s8, -5
        li      s9, 5

# Illegal offset alone
        me_sad  9, a2, 0, 1, 0, zero
        me_sad  9, a2, 1, 0, 0, zero
        me_sad  9, a2, 2, 0, 0, zero
        me_sad  9, a2, 3, 0, 1, s2
        me_best t0
        me_out  t0

# Legal and illegal rows in one sum
        me_sad  3, a2, 0, 1, 0, zero
        me_sad  8, a2, 1, 0, 0, zero
        me_sad  31, a2, 2, 0, 0, zero
        me_sad  5, a2, 3, 0, 1, s3
        me_sad  9, a2, 4, 0, 0, zero
        me_sad  9, a2, 5, 0, 1, s8
        me_best t0
        me_out  t0

# Whole passes over rows 8 to 11 or 12 to 15
        .irp    pass, 0, 31, 7, 8
        .set    row, 8
        .if     \pass == 8
        .set    row, 12
        .endif
        me_sad  \pass, a2, row, 1, 0, zero
        me_sad  \pass, a2, row + 1, 0, 0, zero
        me_sad  \pass, a2, row + 2, 0, 0, zero
        .if     \pass == 0
        me_sad  \pass, a2, row + 3, 0, 1, s5
        .elseif \pass == 31
        me_sad  \pass, a2, row + 3, 0, 1, s4
        .elseif \pass == 7
        me_sad  \pass, a2, row + 3, 0, 1, s6
        .else
        me_sad  \pass, a2, row + 3, 0, 1, s7
        .endif
        .endr
        me_best t0
        me_out  t0

# Pairs of clear and commit at base row 40
        .set    pair, 0
        .irp    offset, 0, 8, 1, 9, 2, 31, 3, 8, 4, 9, 5, 31, 6, 7
        me_sad  \offset, a3, pair % 16, 1, 0, zero
        .if     pair % 8 == 0
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s2
        .elseif pair % 8 == 1
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s3
        .elseif pair % 8 == 2
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s4
        .elseif pair % 8 == 3
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s5
        .elseif pair % 8 == 4
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s6
        .elseif pair % 8 == 5
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s7
        .elseif pair % 8 == 6
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s8
        .else
        me_sad  \offset, a3, (pair + 1) % 16, 0, 1, s9
        .endif
        .set    pair, pair + 1
        .endr
        me_best t0
        me_out  t0
        ebreak
