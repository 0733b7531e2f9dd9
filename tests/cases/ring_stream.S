# =============================================================================
# ring_stream.S : full search of every block in a row ring
# =============================================================================

        .include "custom_ops.inc"
        .include "search_steps.inc"

        .equ    REG_RING_DEPTH, 0x14

# Ring row reduced by the depth in s2 when it is not below it
        .macro  ring_wrap reg
        sltu    t3, \reg, s2
        addi    t3, t3, -1
        and     t3, t3, s2
        sub     \reg, \reg, t3
        .endm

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
        sad_passes
        addi    a0, a0, 1
        ring_wrap a0
        addi    a1, a1, 1
        bne     a1, a2, dy_loop

# Next window sixteen rows down the ring
        addi    s3, s3, 16
        ring_wrap s3

        report_block wait_block
