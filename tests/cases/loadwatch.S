# =============================================================================
# loadwatch.S : reports each change of data memory word 300
# =============================================================================

        .include "custom_ops.inc"

# The word is read by a load, by me.vld port 1 and by me.vld port 0. Each
# change is sent as a triple. PARAM0 is the last value, which ends the program.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s4, 0x08(s1)
        li      a0, 0x4B0
        li      a1, 0x4AC
        li      s2, -1
        li      s3, -1
        li      s5, -1

watch:
        lw      t0, 0(a0)
        me_vld  1, 0, a1, 0
        me_vld  1, 1, a0, 0
        me_vget t1, 1, 1
        me_vget t2, 1, 2
        bne     t0, s2, send
        bne     t1, s3, send
        bne     t2, s5, send
        j       watch

send:
        me_out  t0
        me_out  t1
        me_out  t2
        mv      s2, t0
        mv      s3, t1
        mv      s5, t2
        bne     t0, s4, watch
        bne     t1, s4, watch
        bne     t2, s4, watch
        ebreak
