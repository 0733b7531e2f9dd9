# ============================================================================
# trunk_into_keepout.py : DEF copy with one trunk cell in a keep-out
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cell", required=True, help="trunk cell, such as clk_trunk_root_west")
parser.add_argument("--area-size", type=float, required=True,
                    help="side in um of the square soft blockage that receives the cell")
parser.add_argument("--out", required=True)
args = parser.parse_args()

lines = open(args.def_file).read().split("\n")
text = "\n".join(lines)

# Grid of the rows
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, flags=re.M)
site_step = int(rows[0][2])
row_ys = sorted(set(int(row[1]) for row in rows))
row_pitch = row_ys[1] - row_ys[0]

# Change order's area
size = round(args.area_size * units)
areas = []
for match in re.finditer(r"^\s*- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    if x1 - x0 == size and y1 - y0 == size:
        areas.append((x0, y0, x1, y1))
if len(areas) != 1:
    sys.exit("%d soft blockages of %g um in %s" % (len(areas), args.area_size, args.def_file))
area = areas[0]

# The cell stays FIXED and moves by whole sites and by a pair of rows, so
# that it keeps its row orientation.
pattern = re.compile(r"^(\s*- %s \S+ .*\+ FIXED \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(args.cell))
cells = [index for index, line in enumerate(lines) if pattern.match(line)]
if len(cells) != 1:
    sys.exit("%d fixed cells named %s in %s" % (len(cells), args.cell, args.def_file))
index = cells[0]
match = pattern.match(lines[index])
x = int(match.group(2))
y = int(match.group(3))
dx = round(((area[0] + area[2]) // 2 - x) / site_step) * site_step
dy = round(((area[1] + area[3]) // 2 - y) / (2 * row_pitch)) * 2 * row_pitch
if not (area[0] <= x + dx < area[2] and area[1] <= y + dy < area[3]):
    sys.exit("%s would land outside ( %d %d ) ( %d %d )" % ((args.cell,) + area))
lines[index] = "%s%d %d%s" % (match.group(1), x + dx, y + dy, match.group(4))

open(args.out, "w").write("\n".join(lines))
print("%s: %s moved by ( %d %d ) into ( %d %d ) ( %d %d )" % ((args.out, args.cell, dx, dy) + area))
