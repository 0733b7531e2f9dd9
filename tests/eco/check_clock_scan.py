# ============================================================================
# check_clock_scan.py : new and spare flops on ungated clock leaves
# ============================================================================

import argparse
import fnmatch
import re
import sys

SCAN_FLOP = re.compile(r"__s(e)?df[a-z]+_\d+$")
BUFFER = re.compile(r"__(buf|clkbuf|bufbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")


def repeater(master):
    """Output pin and inversion of a buffer or inverter, else None."""
    if BUFFER.search(master):
        return "X", 0
    if INVERTER.search(master):
        return "Y", 1
    return None


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components, input and output ports by net, and nets with their pins."""
    components = {}
    ports = {}
    nets = {}
    clock_nets = set()
    section = None
    current = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if not statement[-1].endswith(";"):
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                components[unescape(statement[1])] = statement[2]
            elif section == "PINS" and statement[0] == "-":
                net = statement[statement.index("NET") + 1] if "NET" in statement else statement[1]
                direction = statement[statement.index("DIRECTION") + 1] if "DIRECTION" in statement else ""
                ports.setdefault(unescape(net), []).append((unescape(statement[1]), direction))
            elif section == "NETS" and statement[0] == "-":
                pins = []
                index = 2
                while index + 3 < len(statement) and statement[index] == "(":
                    pins.append((unescape(statement[index + 1]), statement[index + 2]))
                    index += 4
                nets[unescape(statement[1])] = pins
                if "USE" in statement and statement[statement.index("USE") + 1] == "CLOCK":
                    clock_nets.add(unescape(statement[1]))
            statement = []
    return components, ports, nets, clock_nets


class Layout:
    def __init__(self, path):
        self.components, self.ports, self.nets, self.clock_nets = read_def(path)
        self.net_of = {}
        for net, pins in self.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def loads(self, net):
        return [pin for pin in self.nets.get(net, []) if pin[0] != "PIN" and not self.is_output(pin)]

    def is_output(self, pin):
        inst, name = pin
        return name in ("Q", "Q_N", "X", "Y", "GCLK") or name.startswith("dout")

    def clock_buffers(self):
        """Drivers of clock nets, by name and master."""
        found = {}
        for net in self.clock_nets:
            source = self.driver(net)
            if source and source[0] in self.components:
                found[source[0]] = self.components[source[0]]
        return found

    def driver(self, net):
        for pin in self.nets.get(net, []):
            if pin[0] != "PIN" and self.is_output(pin):
                return pin
        return None


def next_in_chain(layout, net):
    """Scan flops and scan_out ports that a net reaches through buffers and
    inverter pairs."""
    flops = []
    ends = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, parity = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if parity == 0:
            ends += [name for name, direction in layout.ports.get(current, []) if name.startswith("scan_out")]
        for inst, pin in layout.loads(current):
            master = layout.components.get(inst, "")
            if pin == "SCD" and SCAN_FLOP.search(master) and parity == 0:
                flops.append(inst)
            elif pin == "A" and repeater(master):
                output, inverting = repeater(master)
                if (inst, output) in layout.net_of:
                    stack.append((layout.net_of[(inst, output)], parity ^ inverting))
    return flops, ends


def chain_flops(layout):
    """Flops of whole chains, each followed from a scan_in port along SCD
    and Q to a scan_out port."""
    found = set()
    for net, ports in layout.ports.items():
        if not any(name.startswith("scan_in") for name, direction in ports):
            continue
        members = []
        current = net
        for _ in range(100000):
            flops, ends = next_in_chain(layout, current)
            if len(flops) != 1:
                if ends and not flops:
                    found.update(members)
                break
            members.append(flops[0])
            current = layout.net_of.get((flops[0], "Q"))
            if current is None:
                break
    return found


def enable_port(layout, net):
    """Port behind a net through buffers and inverter pairs, or None."""
    parity = 0
    for _ in range(128):
        for name, direction in layout.ports.get(net, []):
            if direction == "INPUT":
                return name if parity == 0 else None
        source = layout.driver(net)
        if source is None or repeater(layout.components.get(source[0], "")) is None:
            return None
        parity ^= repeater(layout.components[source[0]])[1]
        net = layout.net_of.get((source[0], "A"))
    return None


def clock_leaf(layout, net):
    """Port behind a clock net, the clock gates on the way, and what ended
    the trace if it met other logic."""
    gates = []
    for _ in range(128):
        for name, direction in layout.ports.get(net, []):
            if direction == "INPUT":
                return name, gates, None
        source = layout.driver(net)
        if source is None:
            return None, gates, "no driver on %s" % net
        master = layout.components.get(source[0], "")
        if CLOCK_GATE.search(master):
            gates.append(source[0])
            net = layout.net_of.get((source[0], "CLK"))
        elif repeater(master):
            net = layout.net_of.get((source[0], "A"))
        else:
            return None, gates, "%s (%s)" % (source[0], master)
        if net is None:
            return None, gates, "an open input of %s" % source[0]
    return None, gates, "no port"


def check_leaf(layout, flop, errors):
    """One line on the flop's clock leaf, or an error where it is gated."""
    net = layout.net_of.get((flop, "CLK"))
    if net is None:
        errors.append("%s: clock pin on no net" % flop)
        return None
    port, gates, stop = clock_leaf(layout, net)
    if gates:
        errors.append("%s: clock leaf %s is gated by %s" % (flop, net, " ".join(gates)))
    elif stop:
        errors.append("%s: clock on %s comes from %s" % (flop, net, stop))
    else:
        return "%s: clock leaf %s ungated from %s" % (flop, net, port)
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--base", required=True, help="DEF of the base layout")
    parser.add_argument("--flops", required=True, help="name pattern of the new flops")
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--spares", help="name pattern of the spare cells, whose flops need ungated leaves")
    args = parser.parse_args()

    layout = Layout(args.def_file)
    base = Layout(args.base)
    errors = []

    flops = sorted(name for name in layout.components if fnmatch.fnmatchcase(name, args.flops))
    if len(flops) != args.count:
        errors.append("%d flops match %s, not %d" % (len(flops), args.flops, args.count))

    # Clock buffers: the same instances and masters as in the base
    buffers = layout.clock_buffers()
    base_buffers = base.clock_buffers()
    added = sorted(set(buffers) - set(base_buffers))
    if added:
        errors.append("clock buffers not in the base: %s" % " ".join(added[:5]))
    changed = sorted(name for name in buffers if name in base_buffers and buffers[name] != base_buffers[name])
    if changed:
        errors.append("clock buffers of another size than in the base: %s" % " ".join(changed[:5]))

    chained = chain_flops(layout)
    for flop in flops:
        before = len(errors)
        master = layout.components[flop]
        if not SCAN_FLOP.search(master):
            errors.append("%s is a %s, no scan flop" % (flop, master))
            continue
        net = layout.net_of.get((flop, "CLK"))
        source = layout.driver(net) if net else None
        if net is None or net not in base.nets:
            errors.append("%s: clock net %s is not a net of the base" % (flop, net))
        elif source is None or source[0] not in base_buffers or base.driver(net) != source:
            errors.append("%s: clock net %s is not driven by the base's clock buffer" % (flop, net))
        if flop not in chained:
            errors.append("%s is in no scan chain from scan_in to scan_out" % flop)
        enable = layout.net_of.get((flop, "SCE"))
        if enable is None or enable_port(layout, enable) != "scan_en":
            errors.append("%s: scan enable does not come from scan_en" % flop)
        leaf = check_leaf(layout, flop, errors)
        if len(errors) == before:
            print("%s: %s on %s (driven by %s), in a chain" % (flop, master, net, source[0]))
            print(leaf)

    spares = []
    if args.spares:
        spares = sorted(name for name in layout.components
                        if fnmatch.fnmatchcase(name, args.spares) and SCAN_FLOP.search(layout.components[name]))
        if not spares:
            errors.append("no spare flops match %s" % args.spares)
    ungated = 0
    for flop in spares:
        leaf = check_leaf(layout, flop, errors)
        if leaf:
            print(leaf)
            ungated += 1

    print("%d new flops, %d clock buffers (base %d), %d flops in chains, %d of %d spare flops on ungated leaves" %
          (len(flops), len(buffers), len(base_buffers), len(chained), ungated, len(spares)))
    for error in errors:
        print("FAIL: " + error)
    if errors:
        sys.exit(1)
    print("PASS: every new flop sits on an ungated base clock leaf and in a scan chain%s" %
          (", every spare flop on an ungated leaf" if spares else ""))


if __name__ == "__main__":
    main()
