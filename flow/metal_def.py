# ============================================================================
# metal_def.py : changed nets' wiring moved and compared in DEF
# ============================================================================

import argparse
import collections
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
WIRINGS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# Reading
# ----------------------------------------------------------------------------

class Layout:
    """A DEF cut into the text before the NETS section, one text per net
    statement, and the text after the section."""

    def __init__(self, path):
        with open(path) as handle:
            lines = handle.read().split("\n")
        starts = [index for index, line in enumerate(lines) if re.match(r"^NETS \d+ ;$", line)]
        ends = [index for index, line in enumerate(lines) if line == "END NETS"]
        if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
            raise DefError("%s: no single NETS section" % path)
        self.path = path
        self.prefix = "\n".join(lines[:starts[0]])
        self.suffix = "\n".join(lines[ends[0] + 1:])
        self.declared = int(lines[starts[0]].split()[1])
        self.nets = collections.OrderedDict()
        statement = []
        for number in range(starts[0] + 1, ends[0]):
            line = lines[number]
            if not statement and not line.startswith("    - "):
                raise DefError("%s line %d: net statement expected" % (path, number + 1))
            statement.append(line)
            if line.endswith(";"):
                name = statement[0].split()[1]
                if name in self.nets:
                    raise DefError("%s: net %s appears twice" % (path, name))
                self.nets[name] = "\n".join(statement)
                statement = []
        if statement:
            raise DefError("%s: last net statement has no end" % path)
        if len(self.nets) != self.declared:
            raise DefError("%s: NETS declares %d nets and holds %d" % (path, self.declared, len(self.nets)))


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def wiring(name, statement):
    """Paths of a net statement, each a list of (kind, values) elements."""
    tokens = TOKEN.findall(statement)
    index = 2
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1
    paths = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError("%s: unparsed net statement at %s" % (name, " ".join(tokens[index:index + 6])))
        keyword = tokens[index + 1]
        index += 2
        if keyword not in WIRINGS:
            while tokens[index] not in ("+", ";"):
                index += 1
            continue
        while True:
            layer = tokens[index]
            index += 1
            path = [("path", (keyword, layer))]
            last = None
            while tokens[index] not in ("NEW", "+", ";"):
                if tokens[index] == "(":
                    end = tokens.index(")", index)
                    values = tokens[index + 1:end]
                    if len(values) not in (2, 3) or (last is None and "*" in values[:2]):
                        raise DefError("%s: bad point %s" % (name, " ".join(values)))
                    point = [last[position] if value == "*" else int(value)
                             for position, value in enumerate(values[:2])]
                    last = point
                    path.append(("point", tuple(point + [int(value) for value in values[2:]])))
                    index = end + 1
                elif tokens[index] == "RECT":
                    if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                        raise DefError("%s: bad patch at %s" % (name, " ".join(tokens[index:index + 7])))
                    path.append(("rect", tuple(int(value) for value in tokens[index + 2:index + 6])))
                    index += 7
                elif tokens[index] in ("MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE"):
                    raise DefError("%s: %s in a changed net is not handled" % (name, tokens[index]))
                else:
                    path.append(("via", (tokens[index],)))
                    index += 1
            paths.append(path)
            if tokens[index] != "NEW":
                break
            index += 1
    return paths


# ----------------------------------------------------------------------------
# Wiring for the layout script
# ----------------------------------------------------------------------------

def tcl_wires(routed, names, out):
    """Each net's paths as a Tcl list that the layout script encodes."""
    lines = []
    for name in names:
        if name not in routed.nets:
            raise DefError("net %s is not in %s" % (name, routed.path))
        paths = wiring(name, routed.nets[name])
        words = []
        for path in paths:
            elements = []
            for kind, values in path:
                elements.append("{%s %s}" % (kind, " ".join(str(value) for value in values)))
            words.append("{" + " ".join(elements) + "}")
        lines.append("lappend metal_wires {%s} {\n  %s\n}" % (name, "\n  ".join(words)))
    with open(out, "w") as handle:
        handle.write("set metal_wires {}\n" + "\n".join(lines) + "\n")


def report_lengths(layout, names):
    """Wire length by layer and via count of each changed net."""
    print("%-32s %9s  %s" % ("Changed net", "length um", "by layer (um), vias"))
    for name in names:
        lengths = collections.Counter()
        vias = collections.Counter()
        for path in wiring(name, layout.nets[name]):
            layer = path[0][1][1]
            last = None
            for kind, values in path[1:]:
                if kind == "point":
                    if last is not None:
                        lengths[layer] += abs(values[0] - last[0]) + abs(values[1] - last[1])
                    last = values
                elif kind == "via":
                    vias[values[0]] += 1
                    last = None
                    layer = "after " + values[0]
        total = sum(lengths.values()) / 1000.0
        parts = ["%s %.1f" % (layer, length / 1000.0) for layer, length in sorted(lengths.items()) if length]
        parts += ["%d %s" % (count, via) for via, count in sorted(vias.items())]
        print("%-32s %9.1f  %s" % (name, total, ", ".join(parts) if parts else "no wire"))


# ----------------------------------------------------------------------------
# Comparison with the base
# ----------------------------------------------------------------------------

def compare(base, layout, changed, new_nets, routed):
    errors = []
    if layout.prefix != base.prefix:
        base_lines = base.prefix.split("\n")
        lines = layout.prefix.split("\n")
        first = next((index for index, pair in enumerate(zip(base_lines, lines)) if pair[0] != pair[1]),
                     min(len(base_lines), len(lines)))
        errors.append("text before NETS differs from the base at line %d: %s" %
                      (first + 1, (lines[first] if first < len(lines) else "<end>")[:160]))
    if layout.suffix != base.suffix:
        errors.append("text after NETS differs from the base")

    for name in changed:
        if name not in layout.nets:
            errors.append("changed net %s is missing" % name)
    for name in new_nets:
        if name in base.nets:
            errors.append("new net %s is already in the base" % name)
    for name in base.nets:
        if name not in layout.nets:
            errors.append("net %s of the base is missing" % name)
    for name in layout.nets:
        if name not in base.nets and name not in new_nets:
            errors.append("net %s is not in the base and not a new net" % name)

    held = 0
    differing = []
    for name, statement in base.nets.items():
        if name in changed or name not in layout.nets:
            continue
        held += 1
        if layout.nets[name] != statement:
            differing.append(name)
    for name in differing[:10]:
        base_lines = base.nets[name].split("\n")
        lines = layout.nets[name].split("\n")
        first = next((index for index, pair in enumerate(zip(base_lines, lines)) if pair[0] != pair[1]),
                     min(len(base_lines), len(lines)))
        errors.append("net %s differs from the base at its line %d: %s" %
                      (name, first + 1, (lines[first] if first < len(lines) else "<end>").strip()[:160]))
    if len(differing) > 10:
        errors.append("%d more held nets differ" % (len(differing) - 10))

    if routed is not None:
        for name in changed:
            if name in layout.nets and routed.nets.get(name) != layout.nets[name]:
                errors.append("changed net %s differs from its routed statement" % name)

    print("%d held nets compared with the base, %d differ" % (held, len(differing)))
    print("%d changed nets, %d of them new" % (len(changed), len(new_nets)))
    return errors


# ----------------------------------------------------------------------------
# Damaged copies for the check's own test
# ----------------------------------------------------------------------------

def damage(path, out, changed, kind, shift):
    """Copy with the first wire point of the first held routed net, or the
    first fill cell, moved right by shift."""
    layout = Layout(path)
    text = open(path).read()
    if kind == "net":
        name = next(name for name, statement in layout.nets.items()
                    if name not in changed and "+ ROUTED" in statement)
        statement = layout.nets[name]
        match = re.search(r"\+ ROUTED (\S+) \( (-?\d+) ", statement)
        damaged = "%s%d%s" % (statement[:match.start(2)], int(match.group(2)) + shift, statement[match.end(2):])
        text = text.replace(statement, damaged, 1)
        print("%s: net %s moved by %d at its first point" % (out, name, shift))
    else:
        match = re.search(r"^    - (\S+) sky130_fd_sc_hd__fill_\d+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) ", text, re.M)
        if match is None:
            raise DefError("no fill cell in %s" % path)
        text = "%s%d%s" % (text[:match.start(2)], int(match.group(2)) + shift, text[match.end(2):])
        print("%s: fill cell %s moved by %d" % (out, match.group(1), shift))
    with open(out, "w") as handle:
        handle.write(text)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wires = commands.add_parser("wires", help="changed nets' wiring as a layout script list")
    wires.add_argument("--routed", required=True, help="DEF of the routing session")
    wires.add_argument("--nets", required=True, help="file of changed net names")
    wires.add_argument("--out", required=True)
    check = commands.add_parser("compare", help="held nets and all but the NETS section against the base")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--base", required=True, help="DEF of the base layout")
    check.add_argument("--nets", required=True, help="file of changed net names")
    check.add_argument("--new-nets", help="file of new net names")
    check.add_argument("--routed", help="DEF of the routing session, whose changed nets must match")
    broken = commands.add_parser("damage", help="copy with one held net or one fill cell moved")
    broken.add_argument("--def", dest="def_file", required=True)
    broken.add_argument("--nets", required=True, help="file of changed net names")
    broken.add_argument("--move", choices=("net", "fill"), required=True)
    broken.add_argument("--by", type=int, default=460, help="shift in DEF units")
    broken.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        names = read_names(args.nets)
        if args.command == "damage":
            damage(args.def_file, args.out, set(names), args.move, args.by)
            return
        if args.command == "wires":
            routed = Layout(args.routed)
            tcl_wires(routed, names, args.out)
            report_lengths(routed, names)
            return
        base = Layout(args.base)
        layout = Layout(args.def_file)
        routed = Layout(args.routed) if args.routed else None
        new_nets = set(read_names(args.new_nets)) if args.new_nets else set()
        errors = compare(base, layout, set(names), new_nets, routed)
        if not errors:
            report_lengths(layout, names)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("FAIL: %s" % (error or type(error).__name__))
        sys.exit(1)
    for error in errors:
        print("FAIL: " + error)
    if errors:
        sys.exit(1)
    print("PASS: every held net, cell, pin and special wire as in the base")


if __name__ == "__main__":
    main()
