# =============================================================================
# lane_min.S : one commit per case, lowest lane to the port
# =============================================================================

        .include "custom_ops.inc"

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

# Data memory words 0 and 1 hold 0, words 2 and 3 hold 0xFFFFFFFF, and the
# case table starts at word 16: shape row in bits 7:0, level rows in 15:8
# and dy in 31:16. Reference row 254 is all 0 and row 255 holds one level.
        .equ    TABLE,      0x40
        .equ    ZERO_ROW,   254
        .equ    LEVEL_ROW,  255
        .equ    REG_PARAM0, 0x08

# Clear on the zero row, add the level rows, commit on the shape row. Even
# offsets compare the shape row with vector register 0 (all 0), odd offsets
# with register 1 (all 0xFF), so rs1 is moved back by the row field.
        .macro  lane_case offset
        lw      t0, 0(s3)
        addi    s3, s3, 4
        andi    a0, t0, 255
        srli    t1, t0, 8
        andi    t1, t1, 255
        srai    a1, t0, 16
        addi    a0, a0, -((\offset) & 1)
        me_sad  0, s4, 2, 1, 0, zero
1:
        beqz    t1, 2f
        me_sad  0, s5, 2, 0, 0, zero
        addi    t1, t1, -1
        j       1b
2:
        me_sad  \offset, a0, (\offset) & 1, 0, 1, a1
        me_best a2
        me_out  a2
        .endm

# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------

        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s2, REG_PARAM0(s1)
        li      s3, TABLE
        li      s4, ZERO_ROW - 2
        li      s5, LEVEL_ROW - 2

        me_vld  0, 0, zero, 0
        me_vld  0, 1, zero, 0
        me_vld  1, 0, zero, 8
        me_vld  1, 1, zero, 8
        me_vld  2, 0, zero, 0
        me_vld  2, 1, zero, 0

# PARAM0 groups of eight cases, offsets 0 to 7 in turn
group:
        beqz    s2, done
        .irp    offset, 0, 1, 2, 3, 4, 5, 6, 7
        lane_case \offset
        .endr
        addi    s2, s2, -1
        j       group

done:
        ebreak
