# =============================================================================
# search.S : full search of every block, one result word each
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

# -----------------------------------------------------------------------------
# Program
# -----------------------------------------------------------------------------

        .equ    REG_PARAM0, 0x08
        .equ    REG_PARAM1, 0x0C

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

# Passes cover dx from -8 to 8: offsets 0 and 7 with ten lanes, 0, 8 and 9
# with eight, 0, 6 and 11 with six. LANES comes from the RTL package.
# Row pointer starts at window row 8 + dy with dy = -8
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
        addi    a1, a1, 1
        bne     a1, a2, dy_loop

# Report, then stop after block PARAM1 - 1 when PARAM1 is set
        lw      t2, REG_PARAM1(s1)
        addi    s0, s0, 1
        me_best a3
        me_out  a3
        beqz    t2, wait_block
        bltu    s0, t2, wait_block
        ebreak
