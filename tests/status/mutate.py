#!/usr/bin/env python3
# ============================================================================
# mutate.py : STATUS bit 0 mutants of me_regs.sv
# ============================================================================
"""Writes a copy of me_regs.sv with the fixed STATUS word changed.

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


def mutant_line(name):
    fields = {"bit0": "run & ~halted", "bit1": "halted", "bit3": "1'b0"}
    fields.update(MUTANTS[name])
    return STATUS_WORD.format(**fields)


def main(arguments):
    if arguments == ["--list"]:
        print(" ".join(MUTANTS))
        return 0
    if len(arguments) != 3 or arguments[0] not in MUTANTS:
        sys.stderr.write(__doc__)
        return 2
    name, source, destination = arguments
    text = open(source).read()

    # The fixed line must be there exactly once, or the mutant means nothing
    count = text.count(FIXED)
    if count != 1:
        sys.stderr.write(f"{source}: fixed STATUS word found {count} times\n")
        return 1
    mutated = text.replace(FIXED, mutant_line(name))
    if mutated == text:
        sys.stderr.write(f"{name}: mutant is the fixed line\n")
        return 1
    open(destination, "w").write(mutated)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
