# =============================================================================
# poll_patch.S : polling loop left by a fill into its branch
# =============================================================================

        .include "custom_ops.inc"

# Word 1 is the patch, word 2 the index of the branch it replaces and
# word 3 the index of the load before it.
        .option norelax
        .text
        .globl  _start
_start:
        j       start
patch:
        jalr    zero, 0(s2)
        .word   (poll_branch - _start) / 4
        .word   (poll_load - _start) / 4

start:
        la      s2, leave
        lui     s1, 1

poll_load:
        lw      t0, 0x08(s1)
poll_branch:
        beqz    t0, poll_load
        li      t1, 0x111
        me_out  t1
        ebreak

leave:
        li      t1, 0x222
        me_out  t1
        ebreak
