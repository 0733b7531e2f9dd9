# =============================================================================
# held_poll.S : polling loop over a data word and a patched instruction
# =============================================================================

        .include "custom_ops.inc"

# The fill port rewrites data memory word 0 and the immediate of the addi
# at patch. Both loads read word 0 in consecutive cycles, and the branch
# to patch fetches that word again in the cycle after its sequential fetch.
# Each pass sends the two loads and the immediate. A data word with bit 31
# set ends the program.
        .option norelax
        .text
        .globl  _start
_start:
        nop

poll:
        lw      t0, 0(zero)
        lw      t2, 0(zero)
        beq     zero, zero, patch
        nop
patch:
        addi    t1, zero, 0
        me_out  t0
        me_out  t2
        me_out  t1
        bgez    t2, poll
        ebreak
