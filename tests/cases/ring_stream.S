# =============================================================================
# ring_stream.S : full search of every block in a row ring
# =============================================================================

        .include "custom_ops.inc"

# -----------------------------------------------------------------------------
# Search steps
# -----------------------------------------------------------------------------

# Rows 0 to 15 of the block into vector registers 0 to 15
        .macro  load_block base
        .set    row, 0
        .rept   16
        me_vld  row, 0, \base, 16 * row
        me_vld  row, 1, \base, 16 * row + 8
        .set    row, row + 1
        .endr
        .endm

# Sixteen rows at one byte offset, committed with dy after row 15
        .macro  sad_pass offset
        me_sad  \offset, a0, 0, 1, 0, zero
        .set    row, 1
        .rept   14
        me_sad  \offset, a0, row, 0, 0, zero
        .set    row, row + 1
        .endr
        me_sad  \offset, a0, 15, 0, 1, a1
        .endm

# Ring row reduced by the depth in s2 when it is not below it
        .macro  ring_wrap reg
        sltu    t3, \reg, s2
        addi    t3, t3, -1
        and     t3, t3, s2
        sub     \reg, \reg, t3
        .endm

# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------

        .equ    REG_PARAM0,     0x08
        .equ    REG_PARAM1,     0x0C
        .equ    REG_RING_DEPTH, 0x14

# Block n has its window in frame rows 16n to 16n + 31, and frame row f
# lies in ring row f mod RING_DEPTH. The current block is in data half
# n mod 2, as in the base search.
        .text
        .globl  _start
_start:
        lui     s1, 1                   # register block at 0x1000
        lw      s2, REG_RING_DEPTH(s1)
        li      s0, 0                   # block number
        li      s3, 0                   # ring row of window row 0
        li      a2, 9                   # dy past the last

wait_block:
        lw      t0, REG_PARAM0(s1)
        andi    t1, s0, 1
        bgeu    s0, t0, wait_block
        slli    t1, t1, 8

        load_block t1

# The row base stays below the depth, and the hardware wraps base + row
        mv      a0, s3
        li      a1, -8
dy_loop:
        .if     LANES == 10
        sad_pass 0
        sad_pass 7
        .elseif LANES == 8
        sad_pass 0
        sad_pass 8
        sad_pass 9
        .else
        sad_pass 0
        sad_pass 6
        sad_pass 11
        .endif
        addi    a0, a0, 1
        ring_wrap a0
        addi    a1, a1, 1
        bne     a1, a2, dy_loop

# Next window sixteen rows down the ring
        addi    s3, s3, 16
        ring_wrap s3

# Report, then stop after block PARAM1 - 1 when PARAM1 is set
        lw      t2, REG_PARAM1(s1)
        addi    s0, s0, 1
        me_best a3
        me_out  a3
        beqz    t2, wait_block
        bltu    s0, t2, wait_block
        ebreak
