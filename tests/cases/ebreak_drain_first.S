# =============================================================================
# ebreak_drain_first.S : EBREAK N no-operations behind a me.sad
# =============================================================================

        .include "custom_ops.inc"

# PARAM0 holds the spacing N, 0 to 7. Vector registers 0 to 15 are loaded
# from data words 0 to 63. The spacing picks a run of a me.sad on row 0
# that clears, a me.best that waits for it, a me.sad on row 0 without
# clear and N no-operations ahead of the EBREAK. The EBREAK must halt only
# once the second me.sad has accumulated, which ebreak_drain_second.S reads
# back through the kept accumulators.
        .equ    SPACINGS, 8

        .macro  drain_run nops
        me_sad  0, zero, 0, 1, 0, zero
        me_best a0
        me_sad  0, zero, 0, 0, 0, zero
        .rept   \nops
        nop
        .endr
        ebreak
        .endm

        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      s2, 0x08(s1)

        .set    vector, 0
        .rept   16
        me_vld  vector, 0, zero, 16 * vector
        me_vld  vector, 1, zero, 16 * vector + 8
        .set    vector, vector + 1
        .endr

        # Spacing
        andi    s2, s2, SPACINGS - 1
        slli    s2, s2, 2
        la      t3, spacings
        add     t3, t3, s2
        jr      t3

spacings:
        j       spacing_0
        j       spacing_1
        j       spacing_2
        j       spacing_3
        j       spacing_4
        j       spacing_5
        j       spacing_6
        j       spacing_7

spacing_0:
        drain_run 0
spacing_1:
        drain_run 1
spacing_2:
        drain_run 2
spacing_3:
        drain_run 3
spacing_4:
        drain_run 4
spacing_5:
        drain_run 5
spacing_6:
        drain_run 6
spacing_7:
        drain_run 7
