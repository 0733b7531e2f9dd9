# =============================================================================
# dump.S : data memory words to the result port
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 is the first byte address, PARAM1 the word count
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      a1, 0x0C(s1)
        beqz    a1, done

next:
        lw      t0, 0(a0)
        me_out  t0
        addi    a0, a0, 4
        addi    a1, a1, -1
        bnez    a1, next

done:
        ebreak
