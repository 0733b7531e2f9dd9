# ============================================================================
# move_trunk_cell.py : DEF copy with one clock trunk cell moved
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cell", required=True, help="instance name, such as clk_trunk_root_west")
parser.add_argument("--shift", type=float, required=True, help="move to the east in um")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
units = None
for line in lines:
    match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
    if match:
        units = int(match.group(1))
        break
if units is None:
    sys.exit("no UNITS line in %s" % args.def_file)

# The cell's line in the COMPONENTS section; its output net has the same name
pattern = re.compile(r"^(\s*- %s \S+ .*\+ (?:PLACED|FIXED|COVER) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(args.cell))
section = False
found = []
for index, line in enumerate(lines):
    if line.startswith("COMPONENTS "):
        section = True
    elif line.startswith("END COMPONENTS"):
        section = False
    elif section and pattern.match(line):
        found.append(index)
if len(found) != 1:
    sys.exit("%d placed components named %s in %s" % (len(found), args.cell, args.def_file))

index = found[0]
match = pattern.match(lines[index])
x = int(match.group(2)) + round(args.shift * units)
lines[index] = "%s%d %s%s" % (match.group(1), x, match.group(3), match.group(4))
print("%s moved from %s to %d (%g um east)" % (args.cell, match.group(2), x, args.shift))

open(args.out, "w").write("\n".join(lines))
