# ============================================================================
# damage_frozen.py : DEF copy with a moved macro or cut strap
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--out", required=True)
damage = parser.add_mutually_exclusive_group(required=True)
damage.add_argument("--move-macro", metavar="INSTANCE", help="instance name as the DEF writes it")
damage.add_argument("--cut-strap", metavar="NET", help="special net whose first met4 strap is cut")
parser.add_argument("--by", type=int, default=10000, help="shift or cut in DEF units")
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")

# Macro moved right, status and orientation kept
if args.move_macro:
    pattern = re.compile(r"^(\s*- %s \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(args.move_macro))
    found = [index for index, line in enumerate(lines) if pattern.match(line)]
    if len(found) != 1:
        sys.exit("%s placed %d times in %s" % (args.move_macro, len(found), args.def_file))
    match = pattern.match(lines[found[0]])
    x = int(match.group(2)) + args.by
    lines[found[0]] = "%s%d %s%s" % (match.group(1), x, match.group(3), match.group(4))
    print("%s: %s moved by %d to x = %d" % (args.out, args.move_macro, args.by, x))

# The end of a met4 strap pulled back, so the strap stops short
if args.cut_strap:
    strap = re.compile(r"^(\s*(?:\+ ROUTED|NEW) met4 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( )(-?\d+) (-?\d+)( \).*)$")
    special = False
    net = None
    done = None
    for index, line in enumerate(lines):
        if line.startswith("SPECIALNETS ") or line.startswith("END SPECIALNETS"):
            net = None
            special = line.startswith("SPECIALNETS ")
        elif line.startswith("    - ") and special:
            net = line.split()[1]
        if net != args.cut_strap or done is not None:
            continue
        match = strap.match(line)
        if match is None:
            continue
        x0, y0, x1, y1 = (int(match.group(number)) for number in (2, 3, 4, 5))
        if x0 == x1 and abs(y1 - y0) > 2 * args.by:
            y1 -= args.by if y1 > y0 else -args.by
        elif y0 == y1 and abs(x1 - x0) > 2 * args.by:
            x1 -= args.by if x1 > x0 else -args.by
        else:
            continue
        lines[index] = "%s%d %d%s" % (match.group(1), x1, y1, match.group(6))
        done = (x0, y0, x1, y1)
    if done is None:
        sys.exit("no met4 strap of %s longer than %d in %s" % (args.cut_strap, 2 * args.by, args.def_file))
    print("%s: met4 strap of %s now ( %d %d ) ( %d %d )" % ((args.out, args.cut_strap) + done))

open(args.out, "w").write("\n".join(lines))
