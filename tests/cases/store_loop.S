# =============================================================================
# store_loop.S : back-to-back stores to data memory words 256 to 319
# =============================================================================

# PARAM0 is the number of passes over the 64 words
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a1, 0x08(s1)
        li      a0, 0x400
        lui     t1, 0x5A000
        lui     t2, 0x6B001
        lui     t3, 0x7C002
        lui     t4, 0x8D003

pass:
        .set    slot, 0
        .rept   16
        sw      t1, 16 * slot(a0)
        sh      t2, 16 * slot + 6(a0)
        sw      t3, 16 * slot + 8(a0)
        sb      t4, 16 * slot + 13(a0)
        .set    slot, slot + 1
        .endr

        addi    t1, t1, 1
        addi    t2, t2, 3
        addi    t3, t3, 5
        addi    t4, t4, 7
        addi    a1, a1, -1
        bnez    a1, pass
        ebreak
