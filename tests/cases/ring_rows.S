# =============================================================================
# ring_rows.S : one result word per me.sad row field
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 is the byte address of a list of row bases, PARAM1 its length.
# Each base sends sixteen words, the best word of each row field alone, at
# byte offset row mod 8.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      a1, 0x0C(s1)

# Vector registers 0 to 15 from data memory words 0 to 63
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr

next_base:
        beqz    a1, done
        lw      a2, 0(a0)
        .set    row, 0
        .rept   16
        me_sad  %(row & 7), a2, row, 1, 1, zero
        me_best a3
        me_out  a3
        .set    row, row + 1
        .endr
        addi    a0, a0, 4
        addi    a1, a1, -1
        j       next_base

done:
        ebreak
