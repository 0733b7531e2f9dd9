# ============================================================================
# picture.py : placed layout picture coloured by module
# ============================================================================

import argparse
import glob
import os
import re

import klayout.db as db
import klayout.lay as lay

# ----------------------------------------------------------------------------
# Module groups
# ----------------------------------------------------------------------------

# The first match wins. Cells without a module prefix are repair buffers and
# tie cells added at the top level.
GROUPS = [
    ("spare cells",      r"^spare_",                       0x000000),
    ("lanes",            r"^g_lane",                       0xD7301F),
    ("aligner",          r"^u_align\.",                    0xF28E2B),
    ("vector registers", r"^u_vrf\.",                      0x2E8B3C),
    ("core",             r"^u_core\.",                     0x3B5BDB),
    ("bank capture",     r"^g_bank",                       0x17BECF),
    ("address, tracker", r"^(u_ref_addr|u_tracker)\.",     0x9C4DCC),
    ("fill",             r"^u_fill\.",                     0xE6AB02),
    ("result, registers", r"^(u_result|u_regs|u_regport|u_reg_reset)\.", 0x8C564B),
    ("memory capture",   r"^(u_imem|u_dmem|u_core_reset)\.", 0xE377C2),
    ("top buffers",      r".",                             0x7F7F7F),
]
TAP_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0x505050


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_def(path):
    units = 1000.0
    die = None
    components = []
    blockages = []
    section = None
    pending = ""
    with open(path) as def_file:
        for line in def_file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            elif text.startswith("DIEAREA"):
                numbers = [float(n) for n in re.findall(r"-?\d+", text)]
                die = [n / units for n in numbers[:4]]
                die = [die[0], die[1], numbers[-2] / units, numbers[-1] / units]
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("BLOCKAGES"):
                section = "blockages"
            elif text.startswith("END COMPONENTS") or text.startswith("END BLOCKAGES"):
                section = None
            elif section == "components":
                pending += " " + text
                if text.endswith(";"):
                    match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      pending)
                    if match:
                        name, master, x, y, orient = match.groups()
                        components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                    pending = ""
            elif section == "blockages":
                pending += " " + text
                if text.endswith(";"):
                    match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
                    if match and "PLACEMENT" in pending and "SOFT" not in pending and "PARTIAL" not in pending:
                        blockages.append([int(n) / units for n in match.groups()])
                    pending = ""
    return die, components, blockages


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    lef_files = list(args.lef)
    if not lef_files:
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd", "lef")
        sram = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros", "lef")
        lef_files = [os.path.join(platform, "sky130_fd_sc_hd_merged.lef")] + sorted(glob.glob(os.path.join(sram, "*.lef")))
    sizes = read_lef_sizes(lef_files)
    die, components, blockages = read_def(args.def_file)

    # ------------------------------------------------------------------------
    # Shapes by layer
    # ------------------------------------------------------------------------

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layer_of = {}
    for index, (label, pattern, colour) in enumerate(GROUPS):
        layer_of[label] = layout.layer(index + 1, 0)
    tap_layer = layout.layer(50, 0)
    macro_layer = layout.layer(51, 0)
    outline_layer = layout.layer(52, 0)
    text_layer = layout.layer(53, 0)

    def box(x0, y0, x1, y1):
        return db.DBox(x0, y0, x1, y1)

    patterns = [(label, re.compile(pattern)) for label, pattern, colour in GROUPS]
    counts = {label: 0.0 for label, pattern, colour in GROUPS}
    for name, master, x, y, orient in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        shape = box(x, y, x + width, y + height)
        if "tapvpwrvgnd" in master:
            top.shapes(tap_layer).insert(shape)
        elif re.search(r"__(fill|decap)_", master):
            # Fill and decap cells of a finished layout are left out of the picture
            continue
        elif master.startswith("sky130_sram"):
            top.shapes(macro_layer).insert(shape)
        else:
            for label, regex in patterns:
                if regex.search(name):
                    top.shapes(layer_of[label]).insert(shape)
                    counts[label] += width * height
                    break
    for blockage in blockages:
        top.shapes(outline_layer).insert(box(*blockage))
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                               db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                               db.DPoint(die[0], die[1])], 2.0))

    # ------------------------------------------------------------------------
    # Legend
    # ------------------------------------------------------------------------

    die_width = die[2] - die[0]
    legend_x = die[2] + 0.03 * die_width
    line_height = 0.045 * (die[3] - die[1])
    text_height = 0.55 * line_height
    generator = db.TextGenerator.default_generator()
    entries = [(label, layer_of[label], counts[label]) for label, pattern, colour in GROUPS]
    entries.append(("taps", tap_layer, None))
    entries.append(("macros", macro_layer, None))
    y = die[3] - line_height
    if args.title:
        title = generator.text(args.title, layout.dbu, text_height).moved(
            db.Vector(int(legend_x / layout.dbu), int(y / layout.dbu)))
        top.shapes(text_layer).insert(title)
        y -= 1.5 * line_height
    for label, layer, area in entries:
        top.shapes(layer).insert(box(legend_x, y, legend_x + text_height, y + text_height))
        caption = label if area is None else "%s  %.0fk um2" % (label, area / 1000.0)
        text = generator.text(caption, layout.dbu, text_height).moved(
            db.Vector(int((legend_x + 1.6 * text_height) / layout.dbu), int(y / layout.dbu)))
        top.shapes(text_layer).insert(text)
        y -= line_height

    # ------------------------------------------------------------------------
    # Render
    # ------------------------------------------------------------------------

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview().cell = top

    def add_layer(layer, colour, fill=True):
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 0 if fill else 1
        node.width = 1
        view.insert_layer(view.end_layers(), node)

    add_layer(macro_layer, MACRO_COLOUR, fill=False)
    add_layer(tap_layer, TAP_COLOUR)
    for label, pattern, colour in GROUPS:
        add_layer(layer_of[label], colour)
    add_layer(outline_layer, 0x000000, fill=False)
    add_layer(text_layer, 0x000000)

    view.max_hier()
    view.zoom_fit()
    bbox = top.dbbox()
    height = int(args.width * bbox.height() / bbox.width()) + 1
    view.save_image(args.out, args.width, height)
    print("wrote %s (%d x %d)" % (args.out, args.width, height))
    for label, pattern, colour in GROUPS:
        print("  %-18s %9.0f um2" % (label, counts[label]))


if __name__ == "__main__":
    main()
