# ============================================================================
# metal_edits.py : metal-only edit list into layout script form
# ============================================================================

import argparse
import json
import re
import sys

NAME = re.compile(r"^[^\s{}\\\"]+$")


def tcl_word(name):
    if not NAME.match(name):
        raise ValueError("name %r cannot be passed to the layout script" % name)
    return "{%s}" % name


def tcl_list(words):
    return "{" + " ".join(words) + "}"


def read_edits(path):
    with open(path) as handle:
        edits = json.load(handle)
    for key in ("cells", "new_nets", "rewire", "changed_nets"):
        if key not in edits or not isinstance(edits[key], list):
            raise ValueError("edit list has no list %r" % key)
    unknown = set(edits) - {"cells", "new_nets", "rewire", "changed_nets", "summary"}
    if unknown:
        raise ValueError("edit list has unknown keys: %s" % ", ".join(sorted(unknown)))
    for cell in edits["cells"]:
        if set(cell) - {"inst", "master", "connect"} or not all(k in cell for k in ("inst", "master", "connect")):
            raise ValueError("cell entry %r needs inst, master and connect" % cell)
        if not cell["inst"].startswith("spare_"):
            raise ValueError("%s is not a spare cell" % cell["inst"])
        if not cell["connect"]:
            raise ValueError("%s connects no pin" % cell["inst"])
    for move in edits["rewire"]:
        if set(move) != {"inst", "pin", "from", "to"}:
            raise ValueError("rewire entry %r needs inst, pin, from and to" % move)
        if move["from"] == move["to"]:
            raise ValueError("%s/%s is rewired to its own net" % (move["inst"], move["pin"]))
    names = [cell["inst"] for cell in edits["cells"]]
    if len(names) != len(set(names)):
        raise ValueError("a spare cell is listed twice")
    pins = [(move["inst"], move["pin"]) for move in edits["rewire"]]
    if len(pins) != len(set(pins)):
        raise ValueError("a pin is rewired twice")
    if len(edits["new_nets"]) != len(set(edits["new_nets"])):
        raise ValueError("a new net is listed twice")
    return edits


def write_tcl(edits, path):
    lines = []
    cells = []
    for cell in edits["cells"]:
        pins = []
        for pin, net in sorted(cell["connect"].items()):
            pins += [tcl_word(pin), tcl_word(net)]
        cells.append(tcl_list([tcl_word(cell["inst"]), tcl_word(cell["master"]), tcl_list(pins)]))
    lines.append("set metal_cells {\n  %s\n}" % "\n  ".join(cells))
    lines.append("set metal_new_nets %s" % tcl_list([tcl_word(net) for net in edits["new_nets"]]))
    moves = [tcl_list([tcl_word(move[key]) for key in ("inst", "pin", "from", "to")]) for move in edits["rewire"]]
    lines.append("set metal_rewire {\n  %s\n}" % "\n  ".join(moves))
    lines.append("set metal_changed_nets %s" % tcl_list([tcl_word(net) for net in edits["changed_nets"]]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def print_edits(edits):
    print("Edit list: %d spare cells, %d new nets, %d rewired pins, %d changed nets" %
          (len(edits["cells"]), len(edits["new_nets"]), len(edits["rewire"]), len(edits["changed_nets"])))
    for cell in edits["cells"]:
        pins = ", ".join("%s=%s" % item for item in sorted(cell["connect"].items()))
        print("  cell    %-24s %-26s %s" % (cell["inst"], cell["master"], pins))
    for net in edits["new_nets"]:
        print("  new net %s" % net)
    for move in edits["rewire"]:
        print("  rewire  %s/%s: %s -> %s" % (move["inst"], move["pin"], move["from"], move["to"]))
    print("  changed nets: %s" % " ".join(edits["changed_nets"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edits", required=True, help="edit list (JSON)")
    parser.add_argument("--out", required=True, help="edit list for the layout script")
    args = parser.parse_args()
    try:
        edits = read_edits(args.edits)
        write_tcl(edits, args.out)
    except (OSError, ValueError) as error:
        print("FAIL: %s" % error)
        sys.exit(1)
    print_edits(edits)


if __name__ == "__main__":
    main()
