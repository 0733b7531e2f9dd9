# =============================================================================
# reg_walk.S : two complementary values through every register
# =============================================================================

        .include "custom_ops.inc"

# Register n first holds the pattern of n and then its complement, so every
# bit of x1 to x31 is read back at 1 and at 0. All 31 registers are written
# before the first is sent, which keeps forwarding out of the reads.
        .equ    PATTERN_STEP, 0x9E3779B9
        .equ    PATTERN_BASE, 0x5A0FC3A5

        .macro  load_one number, invert
        li      x\number, (((PATTERN_BASE + \number * PATTERN_STEP) ^ (0xFFFFFFFF * \invert)) & 0xFFFFFFFF)
        .endm

        .macro  send_one number
        me_out  x\number
        .endm

        .macro  load_all invert
        .set    index, 1
        .rept   31
        load_one %index, \invert
        .set    index, index + 1
        .endr
        .endm

        .macro  send_all
        .set    index, 1
        .rept   31
        send_one %index
        .set    index, index + 1
        .endr
        .endm

        .text
        .globl  _start
_start:
        load_all 0
        send_all
        load_all 1
        send_all
        ebreak
