# =============================================================================
# regs.S : register block loads and sub-word accesses
# =============================================================================

        .include "custom_ops.inc"

        .text
        .globl  _start
_start:
        lui     s1, 1

# Register block
        lw      t0, 0x08(s1)
        me_out  t0
        lw      t0, 0x0C(s1)
        me_out  t0
        lw      t0, 0x00(s1)
        me_out  t0

# The result FIFO level moves with the port, so only RUNNING and HALTED are sent
        lw      t0, 0x04(s1)
        andi    t0, t0, 3
        me_out  t0
        lw      t0, 0x14(s1)
        me_out  t0
        lw      t0, 0x18(s1)
        me_out  t0
        lw      t0, 0x1C(s1)
        me_out  t0

# Stores to the register block and to unmapped addresses
        li      t1, -1
        sw      t1, 0x08(s1)
        sw      t1, 0x0C(s1)
        sw      zero, 0x00(s1)
        lw      t0, 0x08(s1)
        me_out  t0
        lw      t0, 0x00(s1)
        me_out  t0
        li      t2, 0x800
        sw      t1, 0(t2)
        lw      t0, 0(t2)
        me_out  t0
        lw      t0, 0(zero)
        me_out  t0
        li      t2, 0x1020
        lw      t0, 0(t2)
        me_out  t0
        lui     t2, 0x10
        sw      t1, 8(t2)
        lw      t0, 8(t2)
        me_out  t0

# Sub-word loads and stores on data memory word 200
        li      a0, 0x320
        li      t1, 0x8081C3F4
        sw      t1, 0(a0)
        lb      t0, 0(a0)
        me_out  t0
        lbu     t0, 1(a0)
        me_out  t0
        lh      t0, 2(a0)
        me_out  t0
        lhu     t0, 2(a0)
        me_out  t0
        lw      t0, 3(a0)
        me_out  t0
        sb      t1, 1(a0)
        sh      t1, 2(a0)
        lw      t0, 0(a0)
        me_out  t0
        li      t1, 0x1234ABCD
        sh      t1, 1(a0)
        sb      t1, 7(a0)
        lw      t0, 0(a0)
        me_out  t0
        lw      t0, 4(a0)
        me_out  t0

# Load followed by a dependent operation
        lw      t0, 0(a0)
        addi    t0, t0, 1
        me_out  t0
        ebreak
