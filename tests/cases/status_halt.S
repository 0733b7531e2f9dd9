# =============================================================================
# status_halt.S : EBREAK after a no-op run entered at PARAM0
# =============================================================================

# PARAM0 is a byte offset into the run. Each no-op skipped brings the EBREAK
# one core cycle closer to the start.
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        la      t0, run
        add     t0, t0, a0
        jr      t0

run:
        .rept   44
        nop
        .endr
        ebreak
