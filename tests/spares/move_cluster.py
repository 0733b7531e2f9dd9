# ============================================================================
# move_cluster.py : DEF copy with one spare cluster moved
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cluster", required=True, help="cluster name, such as spare_0")
parser.add_argument("--area-size", type=float, required=True,
                    help="side in um of the square soft blockage that receives the cluster")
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

# Target area
size = round(args.area_size * units)
areas = []
for match in re.finditer(r"^\s*- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M):
    x0, y0, x1, y1 = (int(value) for value in match.groups())
    if x1 - x0 == size and y1 - y0 == size:
        areas.append((x0, y0, x1, y1))
if len(areas) != 1:
    sys.exit("%d soft blockages of %g um in %s" % (len(areas), args.area_size, args.def_file))
area = areas[0]

# Cells of the cluster
pattern = re.compile(r"^(\s*- %s_\S+ \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(args.cluster))
cells = [index for index, line in enumerate(lines) if pattern.match(line)]
if not cells:
    sys.exit("no placed cells of %s in %s" % (args.cluster, args.def_file))
xs = [int(pattern.match(lines[index]).group(2)) for index in cells]
ys = [int(pattern.match(lines[index]).group(3)) for index in cells]

# The cluster keeps its shape. It moves by whole sites and by pairs of rows,
# so that every cell keeps its row orientation.
dx = (area[0] + area[2] - min(xs) - max(xs)) // 2
dy = (area[1] + area[3] - min(ys) - max(ys)) // 2
dx = round(dx / site_step) * site_step
dy = round(dy / (2 * row_pitch)) * 2 * row_pitch
for index in cells:
    match = pattern.match(lines[index])
    x = int(match.group(2)) + dx
    y = int(match.group(3)) + dy
    if not (area[0] <= x < area[2] and area[1] <= y < area[3]):
        sys.exit("%s would leave the area" % lines[index].split()[1])
    lines[index] = "%s%d %d%s" % (match.group(1), x, y, match.group(4))

open(args.out, "w").write("\n".join(lines))
print("%s: %d cells of %s moved by ( %d %d ) into ( %d %d ) ( %d %d )"
      % ((args.out, len(cells), args.cluster, dx, dy) + area))
