# ============================================================================
# def_edit.py : cells of a DEF copy moved into a soft blockage
# ============================================================================

import argparse
import re
import sys


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def arguments(option, option_help, moved):
    """--def, the option that names what moves, --area-size and --out."""
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument(option, required=True, help=option_help)
    parser.add_argument("--area-size", type=float, required=True,
                        help="side in um of the square soft blockage that receives the %s" % moved)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

def read_area(def_file, area_size):
    """Lines of the DEF, its site step and row pitch, and the one soft
    blockage whose sides are area_size um."""
    lines = open(def_file).read().split("\n")
    text = "\n".join(lines)

    # Grid of the rows
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, flags=re.M).group(1))
    rows = re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO \d+ BY \d+ STEP (\d+) \d+ ;", text, flags=re.M)
    site_step = int(rows[0][2])
    row_ys = sorted(set(int(row[1]) for row in rows))
    row_pitch = row_ys[1] - row_ys[0]

    # Soft blockage of that size
    size = round(area_size * units)
    areas = []
    for match in re.finditer(r"^\s*- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, flags=re.M):
        x0, y0, x1, y1 = (int(value) for value in match.groups())
        if x1 - x0 == size and y1 - y0 == size:
            areas.append((x0, y0, x1, y1))
    if len(areas) != 1:
        sys.exit("%d soft blockages of %g um in %s" % (len(areas), area_size, def_file))
    return lines, (site_step, row_pitch), areas[0]


# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------

def offset_into(area, xs, ys, grid):
    """Offset that takes the middle of the cells to the middle of the area,
    in whole sites and in pairs of rows, so that every cell keeps its row
    orientation."""
    site_step, row_pitch = grid
    dx = (area[0] + area[2] - min(xs) - max(xs)) // 2
    dy = (area[1] + area[3] - min(ys) - max(ys)) // 2
    dx = round(dx / site_step) * site_step
    dy = round(dy / (2 * row_pitch)) * 2 * row_pitch
    return dx, dy
