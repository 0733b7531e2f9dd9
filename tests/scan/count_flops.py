# ============================================================================
# count_flops.py : flops a scan chain must hold, from a netlist
# ============================================================================

"""Prints the number of flip-flops of a gate-level netlist that belong in a
scan chain: every flop cell, less the spare flops whose outputs drive
nothing. A spare flop that drives a net has been used and counts."""

import re
import sys

FLOP = re.compile(r"^\s*(sky130_fd_sc_hd__s?e?df[a-z]+_\d+)\s+(\S+)\s*\(")
OUTPUT = re.compile(r"\.(Q|Q_N)\(\s*([^)\s]+)\s*\)")


def count(path):
    total = 0
    text = open(path).read()
    for statement in text.split(";"):
        match = FLOP.match(statement.lstrip("\n"))
        if not match:
            continue
        name = match.group(2)
        driven = OUTPUT.search(statement)
        if name.startswith("spare_") and not driven:
            continue
        total += 1
    return total


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: count_flops.py NETLIST")
    print(count(sys.argv[1]))
