# ============================================================================
# gds.py : final DEF merged with cell and SRAM GDS
# ============================================================================

import argparse
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# GDS layer numbers of the routing metals, met1 to met5
METALS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

# ----------------------------------------------------------------------------
# Read the DEF
# ----------------------------------------------------------------------------

# The layer map and the reader settings come from the technology file. The
# LEF files are given with full paths, so the DEF can be read from any
# folder without losing its vias.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
config.macro_layout_files = args.gds
config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)

top = layout.cell(args.top)
if top is None:
    sys.exit(f"no cell {args.top} in {args.def_file}")

# ----------------------------------------------------------------------------
# Check the cells
# ----------------------------------------------------------------------------

# Every instantiated cell must have drawn shapes from one of the GDS files.
# Via cells of the DEF are the only ones that the reader makes itself.
empty = []
for index in top.each_child_cell():
    child = layout.cell(index)
    if child.name.startswith("VIA_"):
        continue
    if child.is_empty() and child.child_cells() == 0:
        empty.append(child.name)
if empty:
    sys.exit("cells without layout: " + " ".join(sorted(empty)))

# ----------------------------------------------------------------------------
# Pins as metal
# ----------------------------------------------------------------------------

# The block's pin shapes lie on the pin datatype only. A copy on the drawing
# datatype makes them metal, so that wires from above end on real metal.
copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            top.shapes(drawing_layer).insert(shape)
            copied += 1

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

# Cells that the GDS files bring along but the design does not use are
# dropped.
for index in list(layout.each_top_cell()):
    if index != top.cell_index():
        layout.prune_cell(index, -1)

layout.write(args.out)
print(f"{args.out}: {len(list(top.each_child_cell()))} cells, {copied} pin shapes copied to drawing")
