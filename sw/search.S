# =============================================================================
# search.S : full search of every block, one result word each
# =============================================================================

        .include "custom_ops.inc"
        .include "search_steps.inc"

        .text
        .globl  _start
_start:
        lui     s1, 1                   # register block at 0x1000
        li      s0, 0                   # block number
        li      a2, 9                   # dy past the last

# Wait for the block, window n mod 8 and data half n mod 2
wait_block:
        lw      t0, REG_PARAM0(s1)
        andi    a0, s0, 7
        andi    t1, s0, 1
        bgeu    s0, t0, wait_block
        slli    a0, a0, 5
        slli    t1, t1, 8

        load_block t1

# Row pointer starts at window row 8 + dy with dy = -8
        li      a1, -8
dy_loop:
        sad_passes
        addi    a0, a0, 1
        addi    a1, a1, 1
        bne     a1, a2, dy_loop

        report_block wait_block
