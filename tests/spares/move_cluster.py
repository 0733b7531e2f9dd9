# ============================================================================
# move_cluster.py : DEF copy with one spare cluster moved
# ============================================================================

import re
import sys
from pathlib import Path

# def_edit.py stands in tests/
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_edit

args = def_edit.arguments("--cluster", "cluster name, such as spare_0", "cluster")
lines, grid, area = def_edit.read_area(args.def_file, args.area_size)

# Cells of the cluster
pattern = re.compile(r"^(\s*- %s_\S+ \S+ .*\+ (?:FIXED|PLACED) \( )(-?\d+) (-?\d+)( \).*)$" % re.escape(args.cluster))
cells = [index for index, line in enumerate(lines) if pattern.match(line)]
if not cells:
    sys.exit("no placed cells of %s in %s" % (args.cluster, args.def_file))
xs = [int(pattern.match(lines[index]).group(2)) for index in cells]
ys = [int(pattern.match(lines[index]).group(3)) for index in cells]

# The cluster keeps its shape
dx, dy = def_edit.offset_into(area, xs, ys, grid)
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
