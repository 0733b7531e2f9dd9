# ============================================================================
# derive_outline.py : smallest 3:2 die of each macro arrangement
# ============================================================================

import argparse
import math

BANK = (479.78, 397.5)
MEMORY = (683.1, 416.54)
MARGIN = (2.76, 2.72)
KEEPOUT = 200.0
OUTER_CHANNEL = 25.0
EDGE_CHANNEL = 30.0
READ_GAP = 10.0
WRITE_GAP = 15.0
MIXED_GAP = 25.0
GRID_PITCH = 6.9
GRID_OFFSET = 0.8
ASPECT = 1.5

# Datapath cells in the band, calibrated on the 2280 x 1520 um layout
# (rt-h1520), whose datapath block of 853.3 x 665.1 um held them at 54.5%
CALIBRATION_AREA = 853.3 * 665.1
CALIBRATION_DENSITY = 0.545
DATAPATH_CELLS = CALIBRATION_AREA * CALIBRATION_DENSITY

# Densest datapath that closed with margin
DENSITY_LIMIT = 0.55

# A read or write port that faces another macro needs a channel this tall
# for its wires and capture flops
PORT_CHANNEL = 60.0


def top_on_grid(top, mode):
    steps = (top - GRID_OFFSET) / GRID_PITCH
    steps = math.ceil(steps - 1e-6) if mode == "up" else math.floor(steps + 1e-6)
    return steps * GRID_PITCH + GRID_OFFSET


def rect_area(box):
    x0, y0, x1, y1 = box
    return max(0.0, x1 - x0) * max(0.0, y1 - y0)


def overlap(a, b):
    return rect_area((max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])))


class Layout:
    """Macro boxes, the keep-out and the datapath block of one die."""

    def __init__(self, width):
        self.width = width
        self.height = width / ASPECT
        self.core = (MARGIN[0], MARGIN[1], width - MARGIN[0], self.height - MARGIN[1])
        self.keepout = (width - KEEPOUT, self.height - KEEPOUT, width, self.height)
        self.macros = {}
        self.datapath = None
        self.cuts = []
        self.problems = []

    def place(self, name, x, y, size):
        self.macros[name] = (x, y, x + size[0], y + size[1])
        return self.macros[name]

    def row(self, names, x, y, align, gaps, size=BANK):
        for index, name in enumerate(names):
            if index:
                x += gaps[index - 1]
            bottom = top_on_grid(y, "down") - size[1] if align == "top" else y
            self.place(name, x, bottom, size)
            x += size[0]
        return x

    def datapath_area(self):
        area = rect_area(self.datapath)
        for cut in self.cuts:
            area -= overlap(self.datapath, cut)
        return area

    def legal(self):
        problems = list(self.problems)
        boxes = list(self.macros.items())
        for name, box in boxes:
            if box[0] < self.core[0] - 1e-6 or box[1] < self.core[1] - 1e-6 \
               or box[2] > self.core[2] + 1e-6 or box[3] > self.core[3] + 1e-6:
                problems.append(f"{name} leaves the core")
            if overlap(box, self.keepout) > 0:
                problems.append(f"{name} in the keep-out")
        for index, (name, box) in enumerate(boxes):
            for other, other_box in boxes[index + 1:]:
                if overlap(box, other_box) > 0:
                    problems.append(f"{name} overlaps {other}")
        if self.datapath[2] <= self.datapath[0] or self.datapath[3] <= self.datapath[1]:
            problems.append("no datapath block")
        return problems


def rows_of_four(layout, north_names=("bank1", "bank3", "bank5", "bank7")):
    west = MARGIN[0] + OUTER_CHANNEL
    gaps = (READ_GAP, WRITE_GAP, READ_GAP)
    south_top = top_on_grid(OUTER_CHANNEL + BANK[1], "up")
    layout.row(("bank0", "bank2", "bank4", "bank6"), west, south_top - BANK[1], "bottom", gaps)
    north_top = top_on_grid(layout.height - OUTER_CHANNEL, "down")
    east = layout.row(north_names, west, north_top, "top", gaps)
    return south_top, north_top - BANK[1], east


def centred(layout, band_y0, band_y1, height):
    return top_on_grid((band_y0 + band_y1 + height) / 2.0, "down") - height


# ----------------------------------------------------------------------------
# Arrangements
# ----------------------------------------------------------------------------

def plan(width):
    """Rows of four, memories at the band's ends."""
    layout = Layout(width)
    band_y0, band_y1, north_east = rows_of_four(layout)
    if north_east + OUTER_CHANNEL > layout.keepout[0]:
        layout.problems.append("north row reaches the keep-out")
    memory_y = centred(layout, band_y0, band_y1, MEMORY[1])
    imem = layout.place("imem", EDGE_CHANNEL, memory_y, MEMORY)
    dmem = layout.place("dmem", width - EDGE_CHANNEL - MEMORY[0], memory_y, MEMORY)
    layout.datapath = (imem[2], band_y0, dmem[0], band_y1)
    return layout


def beside_core(width):
    """Rows of four, both memories at the band's west end beside the core."""
    layout = Layout(width)
    band_y0, band_y1, north_east = rows_of_four(layout)
    if north_east + OUTER_CHANNEL > layout.keepout[0]:
        layout.problems.append("north row reaches the keep-out")
    memory_y = centred(layout, band_y0, band_y1, MEMORY[1])
    layout.place("imem", EDGE_CHANNEL, memory_y, MEMORY)
    dmem = layout.place("dmem", 2 * EDGE_CHANNEL + MEMORY[0], memory_y, MEMORY)
    layout.datapath = (dmem[2], band_y0, layout.core[2], band_y1)
    return layout


def east_bank_out(width, turned):
    """Bank 7 below the keep-out, lowered or turned, memories at the west."""
    layout = Layout(width)
    band_y0, band_y1, north_east = rows_of_four(layout, ("bank1", "bank3", "bank5"))
    size = (BANK[1], BANK[0]) if turned else BANK
    top = top_on_grid(layout.keepout[1] - EDGE_CHANNEL, "down")
    x = layout.core[2] - OUTER_CHANNEL - size[0]
    bank7 = layout.place("bank7", x, top - size[1], size)
    if bank7[0] < north_east + WRITE_GAP and bank7[3] > band_y1:
        layout.problems.append("bank 7 meets bank 5")
    memory_y = centred(layout, band_y0, band_y1, MEMORY[1])
    layout.place("imem", EDGE_CHANNEL, memory_y, MEMORY)
    dmem = layout.place("dmem", 2 * EDGE_CHANNEL + MEMORY[0], memory_y, MEMORY)
    layout.datapath = (dmem[2], band_y0, layout.core[2], band_y1)
    # The read side of bank 7 faces the datapath across a read gap
    if turned:
        layout.cuts.append((bank7[0] - READ_GAP, bank7[1], bank7[2], bank7[3]))
    else:
        layout.cuts.append((bank7[0], bank7[1] - READ_GAP, bank7[2], bank7[3]))
    return layout


def memories_north(width):
    """Memories in the north row with bank 1, banks 3, 5 and 7 turned in the band."""
    layout = Layout(width)
    west = MARGIN[0] + OUTER_CHANNEL
    south_top = top_on_grid(OUTER_CHANNEL + BANK[1], "up")
    layout.row(("bank0", "bank2", "bank4", "bank6"), west, south_top - BANK[1], "bottom",
               (READ_GAP, WRITE_GAP, READ_GAP))
    north_top = top_on_grid(layout.height - OUTER_CHANNEL, "down")
    bank1 = layout.place("bank1", west, north_top - BANK[1], BANK)
    imem = layout.place("imem", bank1[2] + MIXED_GAP, north_top - MEMORY[1], MEMORY)
    dmem = layout.place("dmem", imem[2] + MIXED_GAP, north_top - MEMORY[1], MEMORY)
    if dmem[2] + OUTER_CHANNEL > layout.keepout[0]:
        layout.problems.append("north row reaches the keep-out")
    band_y0, band_y1 = south_top, imem[1]
    turned = (BANK[1], BANK[0])
    # Turned banks stand between port channels: one below for the south
    # row's read ports, and two above at the east end, where the channel
    # carries the data memory's first port and bank 7's read data
    if band_y1 - band_y0 < turned[1] + 3 * PORT_CHANNEL:
        layout.problems.append("band too low for a turned bank and its channels")
    bank_y = centred(layout, band_y0, band_y1, turned[1])
    bank3 = layout.place("bank3", west, bank_y, turned)
    bank7 = layout.place("bank7", layout.core[2] - OUTER_CHANNEL - turned[0], bank_y, turned)
    # Bank 7's read port faces bank 5's write port across a port channel
    bank5 = layout.place("bank5", bank7[0] - PORT_CHANNEL - turned[0], bank_y, turned)
    layout.datapath = (bank3[2] + READ_GAP, band_y0, bank5[0] - READ_GAP, band_y1)
    return layout


ARRANGEMENTS = [
    ("plan", "Rows of four, memories at the band's ends", plan),
    ("beside_core", "Rows of four, both memories at the band's west end", beside_core),
    ("bank7_lowered", "Bank 7 lowered below the keep-out, memories at the west end",
     lambda width: east_bank_out(width, False)),
    ("bank7_turned", "Bank 7 turned below the keep-out, memories at the west end",
     lambda width: east_bank_out(width, True)),
    ("memories_north", "Memories and bank 1 in the north row, three banks turned in the band",
     memories_north),
]


def smallest(build, with_density):
    """First width on a 0.5 um step that is legal, and dense enough if asked."""
    width = 1900.0
    while width < 3000.0:
        layout = build(width)
        if not layout.legal():
            if not with_density or DATAPATH_CELLS / layout.datapath_area() <= DENSITY_LIMIT:
                return layout
        width += 0.5
    raise SystemExit(f"no die up to {width} um")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", type=float, help="print the datapath density of each arrangement at this width")
    args = parser.parse_args()

    if args.check:
        for name, _, build in ARRANGEMENTS:
            layout = build(args.check)
            print(f"{name:16s} {args.check:.1f} x {layout.height:.1f} um  datapath "
                  f"{layout.datapath_area():9.0f} um2  {100 * DATAPATH_CELLS / layout.datapath_area():5.1f}%  "
                  f"{'; '.join(layout.legal()) or 'legal'}")
        return

    print(f"Datapath cells {DATAPATH_CELLS:.0f} um2, density limit {100 * DENSITY_LIMIT:.1f}%")
    print()
    rule = "================  ============  ============  ============  ===========  ========"
    print(rule)
    print("Arrangement       Fits from     Density from  Die (um)      Area (mm2)   Datapath")
    print(rule)
    for name, _, build in ARRANGEMENTS:
        fit = smallest(build, False)
        dense = smallest(build, True)
        print(f"{name:16s}  {fit.width:7.1f} um    {dense.width:7.1f} um    "
              f"{dense.width:.0f} x {dense.height:.0f}   {dense.width * dense.height / 1e6:6.3f}       "
              f"{100 * DATAPATH_CELLS / dense.datapath_area():5.1f}%")
    print(rule)


if __name__ == "__main__":
    main()
