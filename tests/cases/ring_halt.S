# =============================================================================
# ring_halt.S : EBREAK after a no-op run entered at PARAM0
# =============================================================================

# PARAM0 is a byte offset into the run of no-ops. Each word skipped moves
# the EBREAK one core cycle earlier, because nothing in the run stalls.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        la      t0, no_ops
        add     t0, t0, a0
        jr      t0

no_ops:
        .rept   46
        nop
        .endr
        ebreak
