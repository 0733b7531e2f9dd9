# =============================================================================
# burst.S : result words around a SAD pass and me.best
# =============================================================================

        .altmacro

        .equ    OPCODE_CUSTOM0, 0x0B

        .macro  me_sad offset, rs1, row, clear, commit, rs2
        .insn   r OPCODE_CUSTOM0, 0, ((\commit) << 5) | ((\clear) << 4) | (\row), x\offset, \rs1, \rs2
        .endm

        .macro  me_vld_field field, rs1, imm
        .insn   i OPCODE_CUSTOM0, 1, x\field, \rs1, \imm
        .endm

        .macro  me_vld vd, half, rs1, imm
        me_vld_field %(2 * (\vd) + (\half)), \rs1, \imm
        .endm

        .macro  me_vget rd, vs, quarter
        .insn   r OPCODE_CUSTOM0, 2, 0, \rd, x\vs, x\quarter
        .endm

        .macro  me_best rd
        .insn   r OPCODE_CUSTOM0, 3, 0, \rd, zero, zero
        .endm

        .macro  me_out rs1
        .insn   r OPCODE_CUSTOM0, 4, 0, zero, \rs1, zero
        .endm

# PARAM0 counter words, a SAD pass, then PARAM1 counter words
        .text
        .globl  _start
_start:
        lui     s1, 1
        lw      a0, 0x08(s1)
        lw      a1, 0x0C(s1)
        li      t0, 0
        lui     t1, 0xB0000

first:
        beqz    a0, pass
        add     t2, t1, t0
        me_out  t2
        addi    t0, t0, 1
        addi    a0, a0, -1
        j       first

# Block from data memory words 0 to 63 against window rows 8 to 23
pass:
        .set    row, 0
        .rept   16
        me_vld  row, 0, zero, 16 * row
        me_vld  row, 1, zero, 16 * row + 8
        .set    row, row + 1
        .endr

        li      a2, 8
        li      a3, 0
        me_sad  0, a2, 0, 1, 0, zero
        .set    row, 1
        .rept   14
        me_sad  0, a2, row, 0, 0, zero
        .set    row, row + 1
        .endr
        me_sad  0, a2, 15, 0, 1, a3

# me.best right behind the commit, then again after the restore
        me_best a4
        me_out  a4
        me_best a4
        me_out  a4

# me.vget right behind the me.vld of its register
        me_vld  5, 0, zero, 0x40
        me_vget a4, 5, 1
        me_out  a4
        me_vget a4, 15, 3
        me_out  a4

second:
        beqz    a1, done
        add     t2, t1, t0
        me_out  t2
        addi    t0, t0, 1
        addi    a1, a1, -1
        j       second

done:
        ebreak
