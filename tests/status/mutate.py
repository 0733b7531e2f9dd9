#!/usr/bin/env python3
# ============================================================================
# mutate.py : STATUS and CTRL mutants of me_regs.sv
# ============================================================================
"""Writes a copy of me_regs.sv with the fixed STATUS word or the CTRL
update changed.

usage: mutate.py NAME SOURCE DESTINATION
       mutate.py --list
"""

import sys

FIXED = ("register_word[1] = {25'd0, res_level, 1'b0, (res_level == 3'd0), "
         "halted, run & ~halted};")

STATUS_WORD = "register_word[1] = {{25'd0, res_level, {bit3}, (res_level == 3'd0), {bit1}, {bit0}}};"

MUTANTS = {
    "zero":           {"bit0": "1'b0"},
    "one":            {"bit0": "1'b1"},
    "not_halted":     {"bit0": "~halted"},
    "run_and_halted": {"bit0": "run & halted"},
    "run_or_halted":  {"bit0": "run | halted"},
    "halted_not_run": {"bit0": "halted & ~run"},
    "moved_to_bit3":  {"bit0": "1'b0", "bit3": "run & ~halted"},
    "swapped_bits":   {"bit0": "halted", "bit1": "run & ~halted"},
    "run_only":       {"bit0": "run"},
}

HALT_TEST = "      if (halt_ebreak) begin"
RUN_CLEAR = """        if (cap_wdata[0]) begin
          halted <= 1'b0;
        end"""

# halt_needs_run keeps HALTED at 0 after a write of 0 in cycle 1 of a halt
CONTROL_MUTANTS = {
    "write_over_ebreak": (HALT_TEST, "      if (halt_ebreak && !write_ctrl) begin"),
    "halt_needs_run":    (HALT_TEST, "      if (halt_ebreak && run) begin"),
    "stop_sets_halted":  (RUN_CLEAR, "        halted <= ~cap_wdata[0];"),
}


def mutant_line(name):
    fields = {"bit0": "run & ~halted", "bit1": "halted", "bit3": "1'b0"}
    fields.update(MUTANTS[name])
    return STATUS_WORD.format(**fields)


def main(arguments):
    if arguments == ["--list"]:
        print(" ".join(list(MUTANTS) + list(CONTROL_MUTANTS)))
        return 0
    if len(arguments) != 3 or arguments[0] not in MUTANTS and arguments[0] not in CONTROL_MUTANTS:
        sys.stderr.write(__doc__)
        return 2
    name, source, destination = arguments
    text = open(source).read()

    # The fixed line must be there exactly once, or the mutant means nothing
    count = text.count(FIXED)
    if count != 1:
        sys.stderr.write(f"{source}: fixed STATUS word found {count} times\n")
        return 1
    if name in MUTANTS:
        mutated = text.replace(FIXED, mutant_line(name))
    else:
        original, replacement = CONTROL_MUTANTS[name]
        count = text.count(original)
        if count != 1:
            sys.stderr.write(f"{source}: line of {name} found {count} times\n")
            return 1
        mutated = text.replace(original, replacement)
    if mutated == text:
        sys.stderr.write(f"{name}: mutant is the fixed line\n")
        return 1
    open(destination, "w").write(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
