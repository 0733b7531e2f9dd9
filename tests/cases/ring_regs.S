# =============================================================================
# ring_regs.S : RING_DEPTH loads around stores to it
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 is a count of delay loops before RING_DEPTH is sent by a word load,
# again after word, half and byte stores of all ones to it, and by a byte
# load.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)

delay:
        beqz    a0, report
        addi    a0, a0, -1
        j       delay

report:
        lw      t0, 0x14(s1)
        me_out  t0
        li      t1, -1
        sw      t1, 0x14(s1)
        sh      t1, 0x16(s1)
        sb      t1, 0x15(s1)
        lw      t0, 0x14(s1)
        me_out  t0
        lbu     t0, 0x14(s1)
        me_out  t0
        ebreak
