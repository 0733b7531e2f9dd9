# ============================================================================
# check_frozen.py : macros and power grid against the base
# ============================================================================

import argparse
import collections
import fnmatch
import re
import sys

TOKEN = re.compile(r"\(|\)|;|[^\s();]+")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
STATUSES = {"PLACED", "FIXED", "COVER"}
WIRINGS = {"ROUTED", "FIXED", "COVER", "SHIELD"}
VIA_NAME = re.compile(r"[A-Za-z_][\w.$\[\]-]*$")

# Component options and special net attributes with their number of values
COMPONENT_OPTIONS = {"SOURCE": 1, "WEIGHT": 1, "REGION": 1, "EEQMASTER": 1, "MASKSHIFT": 1}
NET_OPTIONS = {"USE": 1, "SOURCE": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1,
               "PATTERN": 1, "ESTCAP": 1, "WEIGHT": 1}


class DefError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_sections(path, wanted, optional=()):
    """Statements of the named sections, each a list of tokens, with the
    count that the section's header gives."""
    sections = {}
    section = None
    statements = []
    statement = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    sections["UNITS"] = (None, [words])
                if words[0] in wanted + optional and len(words) == 3 and words[2] == ";":
                    section = words[0]
                    header = int(words[1])
                    statements = []
                continue
            if words[0] == "END" and not statement:
                if words[1:] != [section]:
                    raise DefError("line %d: %s ends with %s" % (number, section, " ".join(words)))
                if section in sections:
                    raise DefError("%s appears twice" % section)
                sections[section] = (header, statements)
                section = None
                continue
            statement.extend(TOKEN.findall(line))
            if statement[-1] == ";":
                if statement[0] != "-" or statement.count(";") != 1:
                    raise DefError("line %d: unparsed %s statement: %s" %
                                   (number, section, " ".join(statement)[:200]))
                statements.append(statement)
                statement = []
    if section is not None:
        raise DefError("%s has no END" % section)
    for name in wanted:
        if name not in sections:
            raise DefError("no %s section" % name)
    for name in wanted + optional:
        count, statements = sections.get(name, (0, []))
        if count != len(statements):
            raise DefError("%s declares %d statements and holds %d" % (name, count, len(statements)))
    return sections


def point(tokens, index, last):
    """A point ( x y [extension] ), with * for the last point's value."""
    if tokens[index] != "(":
        raise DefError("point expected at %s" % " ".join(tokens[index:index + 4]))
    end = tokens.index(")", index)
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError("bad point %s" % " ".join(tokens[index:end + 1]))
    coordinates = []
    for position, value in enumerate(values):
        if value == "*":
            if last is None or position > 1:
                raise DefError("* with no point before it")
            coordinates.append(last[position])
        else:
            coordinates.append(int(value))
    return tuple(coordinates), end + 1


def read_component(tokens):
    """Name, master, placement and other options of a component."""
    name, master = unescape(tokens[1]), tokens[2]
    status = ("UNPLACED",)
    options = []
    index = 3
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError("%s: unparsed component option %s" % (name, tokens[index]))
        keyword = tokens[index + 1]
        index += 2
        if keyword in STATUSES:
            where, index = point(tokens, index, None)
            if tokens[index] not in ORIENTS:
                raise DefError("%s: bad orientation %s" % (name, tokens[index]))
            status = (keyword, where, tokens[index])
            index += 1
        elif keyword == "UNPLACED":
            status = ("UNPLACED",)
        elif keyword == "HALO":
            end = index + (5 if tokens[index] == "SOFT" else 4)
            options.append(tuple(["HALO"] + tokens[index:end]))
            index = end
        elif keyword in COMPONENT_OPTIONS:
            end = index + COMPONENT_OPTIONS[keyword]
            options.append(tuple([keyword] + tokens[index:end]))
            index = end
        else:
            raise DefError("%s: unparsed component option + %s" % (name, keyword))
    return name, master, status, tuple(options)


def read_path(tokens, index, net):
    """Routing points of one special wire: points, vias and masks, up to
    NEW, the next option or the end of the net."""
    elements = []
    last = None
    while tokens[index] not in ("NEW", "+", ";"):
        if tokens[index] == "(":
            last, index = point(tokens, index, last)
            elements.append(("point",) + last)
        elif tokens[index] == "MASK":
            elements.append(("mask", tokens[index + 1]))
            index += 2
        elif VIA_NAME.match(tokens[index]) and tokens[index] != "DO":
            via = [tokens[index]]
            index += 1
            if tokens[index] in ORIENTS:
                via.append(tokens[index])
                index += 1
            if tokens[index] == "DO":
                if tokens[index + 2] != "BY" or tokens[index + 4] != "STEP":
                    raise DefError("%s: bad via array at %s" % (net, " ".join(tokens[index:index + 7])))
                via += tokens[index:index + 7]
                index += 7
            elements.append(("via",) + tuple(via))
        else:
            raise DefError("%s: unparsed routing point %s" % (net, tokens[index]))
    if not elements:
        raise DefError("%s: special wire with no points" % net)
    return tuple(elements), index


def read_special_net(tokens):
    """Connections, attributes and every shape of a special net."""
    net = unescape(tokens[1])
    connections = []
    attributes = []
    shapes = collections.Counter()
    index = 2
    while tokens[index] == "(":
        end = tokens.index(")", index)
        connections.append(tuple(tokens[index + 1:end]))
        index = end + 1
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError("%s: unparsed special net statement at %s" % (net, " ".join(tokens[index:index + 6])))
        keyword = tokens[index + 1]
        index += 2
        if keyword in WIRINGS:
            wiring = (keyword,)
            if keyword == "SHIELD":
                wiring += (tokens[index],)
                index += 1
            while True:
                layer, width = tokens[index], int(tokens[index + 1])
                index += 2
                options = []
                while tokens[index] == "+" and tokens[index + 1] in ("SHAPE", "STYLE"):
                    options.append((tokens[index + 1], tokens[index + 2]))
                    index += 3
                path, index = read_path(tokens, index, net)
                shapes[wiring + (layer, width, tuple(options), path)] += 1
                if tokens[index] != "NEW":
                    break
                index += 1
        elif keyword in ("RECT", "POLYGON", "VIA"):
            shape = [keyword, tokens[index]]
            index += 1
            if tokens[index] == "+" and tokens[index + 1] == "MASK":
                shape += ["MASK", tokens[index + 2]]
                index += 3
            if keyword == "VIA" and tokens[index] in ORIENTS:
                shape.append(tokens[index])
                index += 1
            last = None
            while tokens[index] == "(":
                last, index = point(tokens, index, last)
                shape.append(last)
            shapes[tuple(shape)] += 1
        elif keyword in NET_OPTIONS:
            end = index + NET_OPTIONS[keyword]
            attributes.append(tuple([keyword] + tokens[index:end]))
            index = end
        else:
            raise DefError("%s: unparsed special net option + %s" % (net, keyword))
    return net, tuple(connections), tuple(attributes), shapes


def text(items):
    words = []
    for item in items:
        if isinstance(item, tuple):
            words.append(text(item))
        else:
            words.append(str(item))
    return "(" + " ".join(words) + ")"


def shape_text(shape):
    """A special shape as the DEF writes it."""
    if shape[0] in ("RECT", "POLYGON", "VIA"):
        return "+ " + " ".join("( %s )" % " ".join(map(str, item)) if isinstance(item, tuple) else item
                               for item in shape)
    words = list(shape[:-2])
    words[-1] = str(words[-1])
    for option in shape[-2]:
        words += ["+"] + list(option)
    for element in shape[-1]:
        if element[0] == "point":
            words.append("( %s )" % " ".join(map(str, element[1:])))
        elif element[0] == "mask":
            words += ["MASK", element[1]]
        else:
            words += element[1:]
    return " ".join(words)


class Layout:
    def __init__(self, path, macro_pattern):
        sections = read_sections(path, ("COMPONENTS", "SPECIALNETS"), ("VIAS",))
        self.units = tuple(sections["UNITS"][1][0]) if "UNITS" in sections else None

        self.vias = {}
        for tokens in sections.get("VIAS", (0, []))[1]:
            self.vias[tokens[1]] = tuple(tokens[2:-1])

        self.macros = {}
        for tokens in sections["COMPONENTS"][1]:
            if len(tokens) < 4:
                raise DefError("unparsed component: %s" % " ".join(tokens))
            if fnmatch.fnmatchcase(tokens[2], macro_pattern):
                name, master, status, options = read_component(tokens)
                self.macros[name] = (master, status, options)

        self.nets = {}
        for tokens in sections["SPECIALNETS"][1]:
            if len(tokens) < 3:
                raise DefError("unparsed special net: %s" % " ".join(tokens))
            net, connections, attributes, shapes = read_special_net(tokens)
            if net in self.nets:
                raise DefError("special net %s appears twice" % net)
            if not shapes:
                raise DefError("special net %s has no shapes" % net)
            self.nets[net] = (connections, attributes, shapes)

    def grid_vias(self):
        """Names of the vias that special wires use."""
        names = set()
        for connections, attributes, shapes in self.nets.values():
            for shape in shapes:
                if shape[0] == "VIA":
                    names.add(shape[1])
                    continue
                for element in shape[-1]:
                    if element[0] == "via":
                        names.add(element[1])
        return names


def placement(status):
    if status[0] == "UNPLACED":
        return "UNPLACED"
    return "%s ( %d %d ) %s" % (status[0], status[1][0], status[1][1], status[2])


def shared(base_items, items, kind, errors):
    """Names in both layouts, with an error for each name in one only."""
    for name in sorted(set(base_items) - set(items)):
        errors.append("%s %s of the base is missing" % (kind, name))
    for name in sorted(set(items) - set(base_items)):
        errors.append("%s %s is not in the base" % (kind, name))
    return sorted(set(base_items) & set(items))


def compare_macros(base, layout, count, errors):
    if len(base.macros) != count:
        errors.append("the base holds %d macros, not %d" % (len(base.macros), count))
    for name in shared(base.macros, layout.macros, "macro", errors):
        master, status, options = layout.macros[name]
        base_master, base_status, base_options = base.macros[name]
        if master != base_master:
            errors.append("%s: %s, in the base %s" % (name, master, base_master))
        if status != base_status:
            errors.append("%s: %s, in the base %s" % (name, placement(status), placement(base_status)))
        if options != base_options:
            errors.append("%s: options %s, in the base %s" % (name, text(options), text(base_options)))


def compare_grid(base, layout, errors):
    for net in shared(base.nets, layout.nets, "special net", errors):
        connections, attributes, shapes = layout.nets[net]
        base_connections, base_attributes, base_shapes = base.nets[net]
        if connections != base_connections:
            errors.append("%s: connections %s, in the base %s" %
                          (net, text(connections), text(base_connections)))
        if attributes != base_attributes:
            errors.append("%s: attributes %s, in the base %s" % (net, text(attributes), text(base_attributes)))
        missing = base_shapes - shapes
        added = shapes - base_shapes
        if missing:
            errors.append("%s: base shapes missing %d, first %s" %
                          (net, sum(missing.values()), shape_text(min(missing, key=shape_text))))
        if added:
            errors.append("%s: shapes added %d, first %s" %
                          (net, sum(added.values()), shape_text(min(added, key=shape_text))))
        print("%s: %d special shapes, base %d" % (net, sum(shapes.values()), sum(base_shapes.values())))

    used = base.grid_vias() | layout.grid_vias()
    for name in sorted(used):
        if layout.vias.get(name) != base.vias.get(name):
            errors.append("via %s: %s, in the base %s" %
                          (name, " ".join(layout.vias.get(name, ["not in VIAS"])),
                           " ".join(base.vias.get(name, ["not in VIAS"]))))
    defined = sum(1 for name in used if name in base.vias)
    print("%d vias in the grid, %d of them defined in the DEF" % (len(used), defined))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--macros", required=True, help="master pattern of the macros")
    parser.add_argument("--count", type=int, required=True, help="number of macros")
    args = parser.parse_args()

    try:
        base = Layout(args.base, args.macros)
        layout = Layout(args.def_file, args.macros)
    except (DefError, OSError, ValueError, IndexError) as error:
        print("FAIL: DEF not read: %s" % (error or type(error).__name__))
        sys.exit(1)

    errors = []
    if layout.units != base.units:
        errors.append("units %s, in the base %s" % (layout.units, base.units))
    compare_macros(base, layout, args.count, errors)
    statuses = collections.Counter(layout.macros[name][1][0] for name in layout.macros)
    print("%d macros (base %d), %s" % (len(layout.macros), len(base.macros),
                                       ", ".join("%d %s" % (count, status) for status, count in sorted(statuses.items()))))
    compare_grid(base, layout, errors)

    for error in errors:
        print("FAIL: " + error)
    if errors:
        sys.exit(1)
    print("PASS: every macro and every special wire and via as in the base")


if __name__ == "__main__":
    main()
