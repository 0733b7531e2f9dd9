# ============================================================================
# trunk_into_keepout.py : DEF copy with one trunk cell in a keep-out
# ============================================================================

import re
import sys
from pathlib import Path

# def_edit.py stands in tests/
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import def_edit

args = def_edit.arguments("--cell", "trunk cell, such as clk_trunk_root_west", "cell")
lines, grid, area = def_edit.read_area(args.def_file, args.area_size)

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
dx, dy = def_edit.offset_into(area, [x], [y], grid)
if not (area[0] <= x + dx < area[2] and area[1] <= y + dy < area[3]):
    sys.exit("%s would land outside ( %d %d ) ( %d %d )" % ((args.cell,) + area))
lines[index] = "%s%d %d%s" % (match.group(1), x + dx, y + dy, match.group(4))

open(args.out, "w").write("\n".join(lines))
print("%s: %s moved by ( %d %d ) into ( %d %d ) ( %d %d )" % ((args.out, args.cell, dx, dy) + area))
