# =============================================================================
# ebreak_drain_second.S : one me.sad onto the accumulators kept across a halt
# =============================================================================

        .include "custom_ops.inc"

# Run after ebreak_drain_first.S has halted. The me.sad on row 0 adds to the
# accumulators that the first program left and commits with dy 0, and the
# best word goes out.
        .text
        .globl  _start
_start:
        me_sad  0, zero, 0, 0, 1, zero
        me_best a0
        me_out  a0
        ebreak
