# =============================================================================
# status_out.S : PARAM0 result words counting up from PARAM1
# =============================================================================

        .include "custom_ops.inc"

        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      t0, 0x0C(s1)

send:
        beqz    a0, done
        me_out  t0
        addi    t0, t0, 1
        addi    a0, a0, -1
        j       send

done:
        ebreak
