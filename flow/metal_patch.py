# ============================================================================
# metal_patch.py : metal-only edit list on spare cells
# ============================================================================

import argparse
import fnmatch
import itertools
import json
import math
import os
import re
import sys
import time
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import (Design, Instance, Netlist, Patterns, compared_pins,
                       compile_function, is_buffer, pin_base, read_liberty, read_verilog)

# ----------------------------------------------------------------------------
# Spare kinds
# ----------------------------------------------------------------------------

# Masters of the floorplan's spare clusters, used where the base holds none
DEFAULT_MASTERS = {
    "inv":   "sky130_fd_sc_hd__inv_2",
    "nand2": "sky130_fd_sc_hd__nand2_2",
    "nor2":  "sky130_fd_sc_hd__nor2_2",
    "aoi21": "sky130_fd_sc_hd__a21oi_2",
    "oai21": "sky130_fd_sc_hd__o21ai_2",
    "mux2":  "sky130_fd_sc_hd__mux2_2",
    "xor2":  "sky130_fd_sc_hd__xor2_2",
    "buf":   "sky130_fd_sc_hd__buf_4",
    "dff":   "sky130_fd_sc_hd__sdfrtp_2",
}
GATE_KINDS = ["buf", "inv", "nand2", "nor2", "xor2", "aoi21", "oai21", "mux2"]
SYMMETRIC = {"nand2": ("A", "B"), "nor2": ("A", "B"), "xor2": ("A", "B"),
             "aoi21": ("A1", "A2"), "oai21": ("A1", "A2")}

KIND_RANK = {"buf": 1, "inv": 1, "nand2": 2, "nor2": 2, "aoi21": 3, "oai21": 3,
             "xor2": 4, "mux2": 4, "dff": 5}

SPARE_CELL = re.compile(r"spare_(\d+)_([a-z0-9]+)_(\d+)")
SPARE_TIE = re.compile(r"spare_(\d+)_tie")


class Gate:
    def __init__(self, kind, cell):
        self.kind = kind
        self.master = cell.name
        self.inputs = sorted(cell.inputs())
        self.output = cell.outputs()[0]
        self.code = compile(compile_function(cell.function[self.output]), kind, "eval")

    def __call__(self, values, ones):
        return eval(self.code, {"ONES": ones}, {"v": values}) & ones

    def assignments(self, entries, free=None):
        """Input assignments from entries, each once, symmetric pins in
        order. free names one pin left out of the assignment."""
        pins = [pin for pin in self.inputs if pin != free]
        pair = SYMMETRIC.get(self.kind)
        for chosen in itertools.permutations(range(len(entries)), len(pins)):
            assignment = dict(zip(pins, chosen))
            if pair and pair[0] in assignment and pair[1] in assignment:
                if assignment[pair[0]] > assignment[pair[1]]:
                    continue
            if all(entries[index][0] == "const" for index in chosen):
                continue
            if self.kind == "mux2" and "S" in assignment and entries[assignment["S"]][0] == "const":
                continue
            yield {pin: entries[index] for pin, index in assignment.items()}


# ----------------------------------------------------------------------------
# Layout positions
# ----------------------------------------------------------------------------


def def_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_def(path):
    """Instance and port positions in um, from COMPONENTS and PINS."""
    units = 1000.0
    places = {}
    ports = {}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
                continue
            if text.startswith("END "):
                section = None
                statement = ""
                if places and ports:
                    break
                continue
            if re.match(r"COMPONENTS\s+\d+", text):
                section = "components"
                continue
            if re.match(r"PINS\s+\d+", text):
                section = "pins"
                continue
            if section is None:
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            words = statement.split()
            statement = ""
            if not words or words[0] != "-":
                continue
            found = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                              " ".join(words))
            if not found:
                continue
            point = (int(found.group(1)) / units, int(found.group(2)) / units)
            if section == "components":
                places[def_name(words[1])] = point
            else:
                ports[def_name(words[1])] = point
    return places, ports


# ----------------------------------------------------------------------------
# Patterns
# ----------------------------------------------------------------------------


class Words(Patterns):
    WORD = 2048


class Aliased:
    """Patterns in which some keys read the values of others."""

    def __init__(self, patterns, alias):
        self.patterns = patterns
        self.alias = alias

    @property
    def width(self):
        return self.patterns.width

    def __call__(self, key):
        return self.patterns(self.alias.get(key, key))


# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------


def outputs_of(design, instance):
    cell = design.cells[instance.master]
    return [(pin, instance.pins[pin]) for pin in cell.outputs() if pin in instance.pins]


def is_spare(name):
    return name.startswith("spare_")


def functional_points(design, skip_ports):
    return {key: net for key, net in compared_pins(design, skip_ports).items()
            if not is_spare(key[0])}


def clock_root(design, net):
    """Port and clock gates behind a clock net, or None."""
    gates = []
    inverted = False
    for _ in range(200):
        source = design.driver.get(net)
        if source is None:
            return None
        if not source[0]:
            return source[1], tuple(gates), inverted
        instance = design.netlist.instances[source[0]]
        cell = design.cells[instance.master]
        inputs = [pin for pin in cell.inputs() if pin in instance.pins]
        if cell.clock_gate:
            gates.append(instance.name)
            clocks = [pin for pin in inputs if pin in cell.clock_pins]
            if not clocks:
                return None
            net = instance.pins[clocks[0]]
        elif design.kinds[instance.name] == "logic" and len(inputs) == 1:
            if not is_buffer(cell):
                inverted = not inverted
            net = instance.pins[inputs[0]]
        else:
            return None
    return None


def buffered_from(design, net):
    """Net at the top of the plain buffers that drive the net."""
    for _ in range(200):
        source = design.driver.get(net)
        if not source or not source[0]:
            return net
        instance = design.netlist.instances[source[0]]
        cell = design.cells[instance.master]
        if design.kinds[instance.name] != "logic" or not is_buffer(cell):
            return net
        net = instance.pins[cell.inputs()[0]]
    return net


def traced_to(design, net):
    """Net at the top of the buffers and inverters that drive the net, and
    whether it arrives inverted."""
    inverted = False
    for _ in range(200):
        source = design.driver.get(net)
        if not source or not source[0]:
            break
        instance = design.netlist.instances[source[0]]
        cell = design.cells[instance.master]
        inputs = cell.inputs()
        if design.kinds[instance.name] != "logic" or len(inputs) != 1 or len(cell.outputs()) != 1:
            break
        if not is_buffer(cell):
            inverted = not inverted
        net = instance.pins[inputs[0]]
    return net, inverted


def tree_loads(design, net):
    """Loads of the net and of the buffers and inverters it drives, each
    with whether it sees the net inverted, and the nets of that tree."""
    loads = []
    stack = [(net, False)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for name, pin in design.loads.get(current, []):
            instance = design.netlist.instances[name]
            cell = design.cells[instance.master]
            if design.kinds[name] == "logic" and len(cell.inputs()) == 1 and len(cell.outputs()) == 1:
                for output, other in outputs_of(design, instance):
                    stack.append((other, inverted != (not is_buffer(cell))))
            else:
                loads.append((name, pin, inverted))
    return loads, seen


def buffered_loads(design, net):
    """Loads of the net and of the buffers and inverters it drives."""
    loads, seen = tree_loads(design, net)
    return [(name, pin) for name, pin, inverted in loads], seen


def scan_chains(design):
    """Each scan input's chain of flops, following SCD through buffers."""
    out_nets = {}
    for port, net in design.output_ports.items():
        if port.startswith("scan_out"):
            out_nets[net] = port
    chains = {}
    for port, direction in sorted(design.netlist.ports.items()):
        if direction != "input" or not port.startswith("scan_in"):
            continue
        chain = []
        net = port
        end = None
        while True:
            loads, nets = buffered_loads(design, net)
            following = [name for name, pin in loads if pin == "SCD"]
            reached = [out_nets[item] for item in nets if item in out_nets]
            if len(following) == 1 and len(chain) < 100000:
                name = following[0]
                chain.append(name)
                instance = design.netlist.instances[name]
                net = instance.pins.get("Q")
                if net is None:
                    end = "open Q at %s" % name
                    break
                continue
            if not following and reached:
                end = reached[0]
            else:
                end = "broken after %s (%d scan loads)" % (chain[-1] if chain else port, len(following))
            break
        chains[port] = (chain, end)
    return chains


# ----------------------------------------------------------------------------
# Implementations
# ----------------------------------------------------------------------------


class Search:
    """One- and two-cell implementations of a function given on care bits,
    over window entries (kind, name, signature)."""

    def __init__(self, gates, ones):
        self.gates = gates
        self.ones = ones

    def entries_with_constants(self, window):
        return list(window) + [("const", "0", 0), ("const", "1", self.ones)]

    def single(self, window, value, care, limit=64):
        entries = self.entries_with_constants(window)
        found = []
        for gate in self.gates:
            for assignment in gate.assignments(entries):
                signature = gate({pin: entry[2] for pin, entry in assignment.items()}, self.ones)
                if (signature ^ value) & care == 0:
                    found.append([(gate, assignment)])
                    if len(found) >= limit:
                        return found
        return found

    def double(self, window, value, care, limit=64):
        entries = self.entries_with_constants(window)
        plain = set(entry[2] for entry in entries)
        first = defaultdict(list)
        for gate in self.gates:
            for assignment in gate.assignments(entries):
                signature = gate({pin: entry[2] for pin, entry in assignment.items()}, self.ones)
                if signature in plain or len(first[signature]) >= 2:
                    continue
                first[signature].append((gate, assignment))
        probes = []
        rest = care
        while rest and len(probes) < 24:
            probes.append((rest & -rest).bit_length() - 1)
            rest &= rest - 1
        buckets = defaultdict(list)
        for signature in first:
            buckets[tuple((signature >> bit) & 1 for bit in probes)].append(signature)
        probe_mask = sum(1 << bit for bit in probes)
        found = []
        for gate in self.gates:
            pair = SYMMETRIC.get(gate.kind)
            for free in gate.inputs:
                if pair and free == pair[1]:
                    continue
                for assignment in gate.assignments(entries, free):
                    values = {pin: entry[2] for pin, entry in assignment.items()}
                    values[free] = 0
                    low = gate(values, self.ones)
                    values[free] = self.ones
                    high = gate(values, self.ones)
                    fixed = care & ~(low ^ high)
                    if (low ^ value) & fixed:
                        continue
                    need_care = care & (low ^ high)
                    need = ~(high ^ value) & need_care
                    if need_care & probe_mask == probe_mask:
                        pool = buckets.get(tuple((need >> bit) & 1 for bit in probes), [])
                    else:
                        pool = first
                    for signature in pool:
                        if (signature ^ need) & need_care == 0:
                            inner_gate, inner = first[signature][0]
                            outer = dict(assignment)
                            outer[free] = ("cell", "0", signature)
                            found.append([(inner_gate, inner), (gate, outer)])
                            if len(found) >= limit:
                                return found
                            break
        return found


def describe(cells, names):
    """Readable form of an implementation, the first cell nested in the
    second, sources named by names()."""
    text = None
    for gate, assignment in cells:
        pins = []
        for pin, entry in sorted(assignment.items()):
            pins.append("%s=%s" % (pin, text if entry[0] == "cell" else names(entry)))
        text = "%s(%s)" % (gate.kind, ", ".join(pins))
    return text


# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------


class MetalPatch:
    def __init__(self, args, cells, base, eco, places, ports, log):
        self.args = args
        self.cells = cells
        self.base = base
        self.eco = eco
        self.places = places
        self.ports = ports
        self.log = log
        self.position = {name: index for index, name in enumerate(base.sequence)}
        self.wire = 0.0
        self.cell_count = 0
        self.partial = False
        self.net_offset = 0
        self.find_spares()

    # ------------------------------------------------------------------
    # Spares
    # ------------------------------------------------------------------
    def find_spares(self):
        base = self.base
        self.clusters = defaultdict(lambda: {"cells": defaultdict(list)})
        self.masters = dict(DEFAULT_MASTERS)
        for name, instance in base.netlist.instances.items():
            match = SPARE_TIE.fullmatch(name)
            if match:
                cluster = self.clusters[int(match.group(1))]
                cluster["lo"] = instance.pins.get("LO")
                cluster["hi"] = instance.pins.get("HI")
                cluster["cells"]["tie"].append(name)
                continue
            match = SPARE_CELL.fullmatch(name)
            if match:
                kind = match.group(2)
                self.clusters[int(match.group(1))]["cells"][kind].append(name)
                self.masters[kind] = instance.master
        for number, cluster in self.clusters.items():
            for kind in cluster["cells"]:
                cluster["cells"][kind].sort()
        self.abstract = self.args.kinds_only or not self.clusters
        if not self.abstract:
            missing = [number for number, cluster in self.clusters.items() if "lo" not in cluster]
            if missing:
                raise SystemExit("spare clusters without a tie cell: %s" % missing[:8])

    def unused(self, name, number):
        if SPARE_TIE.fullmatch(name):
            return True
        instance = self.base.netlist.instances[name]
        cell = self.cells[instance.master]
        cluster = self.clusters[number]
        if any(pin in instance.pins for pin in cell.outputs()):
            return False
        for pin in cell.inputs():
            if pin in cell.clock_pins:
                continue
            if instance.pins.get(pin) not in (cluster["lo"], cluster["hi"]):
                return False
        return True

    def place_of(self, name):
        return self.places.get(name)

    def net_place(self, net):
        """Position of the net's driver, port or instance."""
        source = self.base.driver.get(net)
        if source is None:
            return None
        if not source[0]:
            return self.ports.get(source[1])
        return self.places.get(source[0])

    # ------------------------------------------------------------------
    # Compared points
    # ------------------------------------------------------------------
    def compare(self):
        base = self.base
        eco = self.eco
        skip = self.args.skip_ports
        self.base_points = functional_points(base, skip)
        self.eco_points = functional_points(eco, skip)
        self.new_registers = sorted(set(
            name for name, pin in self.eco_points
            if name and name not in base.netlist.instances and eco.kinds[name] == "state"
            and not eco.cells[eco.netlist.instances[name].master].clock_gate))
        others = [key for key in self.eco_points
                  if key not in self.base_points and key[0] not in self.new_registers]
        if others:
            raise SystemExit("new points other than registers: %s" %
                             " ".join("%s/%s" % key for key in others[:8]))
        dropped = [key for key in self.base_points if key not in self.eco_points]
        self.log("compared points %d, of the base only %d, new registers %d" %
                 (len(self.base_points), len(dropped), len(self.new_registers)))
        for key in dropped[:8]:
            self.log("  base only %s/%s" % key)
        self.points = {key: net for key, net in self.base_points.items() if key in self.eco_points}
        self.wanted = {key: eco.value.get(self.eco_points[key], 0) for key in self.points}
        self.differing = [key for key in sorted(self.points)
                          if self.point_value(key, base.value) != self.wanted[key]]
        self.log("changed endpoints %d" % len(self.differing))
        for key in self.differing:
            count = bin(self.point_value(key, base.value) ^ self.wanted[key]).count("1")
            self.log("  %s/%s differs in %d of %d patterns" % (key[0] or "port", key[1], count, base.ones.bit_length()))
        self.key_at_net = defaultdict(list)
        for key, net in self.points.items():
            self.key_at_net[net].append(key)

    def point_value(self, key, value, forced=None):
        if forced and key in forced:
            return forced[key]
        if not key[0]:
            return value.get(self.base.output_ports[key[1]], 0)
        net = self.base.netlist.instances[key[0]].pins.get(key[1])
        return value.get(net, 0) if net else 0

    # ------------------------------------------------------------------
    # Substitution points
    # ------------------------------------------------------------------
    def cone(self, names):
        base = self.base
        seen = set(names)
        stack = list(names)
        while stack:
            instance = base.netlist.instances[stack.pop()]
            for pin, net in outputs_of(base, instance):
                for load, load_pin in base.loads.get(net, []):
                    if load not in seen and base.kinds[load] == "logic":
                        seen.add(load)
                        stack.append(load)
        return sorted(seen, key=lambda name: self.position[name])

    def functional(self, name, pin):
        cell = self.cells[self.base.netlist.instances[name].master]
        return not (pin in ("SCD", "SCE") or pin_base(pin) in cell.clock_pins or is_spare(name))

    def functional_loads(self, net):
        return [(name, pin) for name, pin in self.base.loads.get(net, []) if self.functional(name, pin)]

    def tree_functional_loads(self, net):
        """Functional loads behind the net's buffers and inverters, with
        whether each sees the net inverted."""
        loads = tree_loads(self.base, net)[0]
        return [(name, pin, inverted) for name, pin, inverted in loads if self.functional(name, pin)]

    def trial(self, sinks):
        """Required function (value, care) at the sink pins, with the nets
        whose value may change, or None where no function serves."""
        base = self.base
        starts = sorted(set(name for name, pin in sinks if base.kinds[name] == "logic"))
        cone = self.cone(starts)
        if len(cone) > self.args.cone_limit:
            return "cone"
        changed = set()
        for name in cone:
            for pin, net in outputs_of(base, base.netlist.instances[name]):
                changed.add(net)
        affected = set(key for key in sinks if key in self.points)
        for net in changed:
            affected.update(self.key_at_net.get(net, []))
        covered = [key for key in self.differing if key in affected]
        if not covered or (not self.partial and len(covered) < len(self.differing)):
            return None
        ok = []
        saved = {}
        for level in (0, base.ones):
            forced = {key: level for key in sinks}
            base.forced = forced
            for name in cone:
                instance = base.netlist.instances[name]
                for pin, net in outputs_of(base, instance):
                    saved.setdefault(net, base.value.get(net))
                base.evaluate(instance, base.value)
            good = base.ones
            for key in affected:
                good &= ~(self.point_value(key, base.value, forced) ^ self.wanted[key])
            ok.append(good & base.ones)
            base.forced = {}
        base.value.update(saved)
        if (ok[0] | ok[1]) != base.ones:
            return None
        care = ok[0] ^ ok[1]
        return ok[1] & care, care, changed, len(covered)

    def candidates(self):
        """Sink sets to try: every functional load of a net in the fan-in
        of the changed endpoints, the loads that reach them, and each of
        those alone; and the loads of one polarity that reach them behind
        the buffers and inverters of a net."""
        base = self.base
        roots = [self.points[key] for key in self.differing]
        nets = base.fanin([net for net in roots if net])[1]
        reach = set()
        for key in self.differing:
            if key[0]:
                reach.add(key)
        reach_nets = set(nets)

        def leads(name, pin):
            if (name, pin) in reach:
                return True
            if base.kinds[name] != "logic":
                return False
            instance = base.netlist.instances[name]
            return any(other in reach_nets for output, other in outputs_of(base, instance))

        found = []
        seen = set()
        trees = set()
        for net in sorted(nets, key=lambda item: (item not in roots, item)):
            if net.startswith("1'b") or net.startswith("spare_"):
                continue
            trees.add(traced_to(base, net)[0])
            loads = self.functional_loads(net)
            if not loads:
                continue
            leading = [(name, pin) for name, pin in loads if leads(name, pin)]
            sets = [tuple(loads)]
            if leading and len(leading) < len(loads):
                sets.append(tuple(leading))
            if len(leading) > 1:
                sets.extend((item,) for item in leading)
            for sinks in sets:
                if sinks not in seen and not self.feeds_scan_data(sinks):
                    seen.add(sinks)
                    found.append((net, sinks))

        # Buffering may split one signal over several nets, and a point
        # that serves every endpoint then has sinks on more than one of them
        single = len(found)
        for root in sorted(trees):
            if is_spare(root):
                continue
            loads = self.tree_functional_loads(root)
            for polarity in (False, True):
                sinks = tuple(sorted((name, pin) for name, pin, inverted in loads
                                     if inverted == polarity and leads(name, pin)))
                spread = set(base.netlist.instances[name].pins[pin] for name, pin in sinks)
                if len(spread) > 1 and sinks not in seen and not self.feeds_scan_data(sinks):
                    seen.add(sinks)
                    found.append((root, sinks))
        self.log("nets in the fan-in of the changed endpoints %d, sink sets %d, %d of them behind buffers" %
                 (len(nets), len(found), len(found) - single))
        return found

    # ------------------------------------------------------------------
    # Window of existing nets
    # ------------------------------------------------------------------
    def index_base(self):
        self.by_signature = defaultdict(list)
        for net, signature in self.base.value.items():
            if net.startswith("1'b") or net.startswith("spare_"):
                continue
            source = self.base.driver.get(net)
            if source is None:
                continue
            self.by_signature[signature].append(net)

    def root(self, nets, avoid=()):
        usable = [net for net in nets if net not in avoid]
        if not usable:
            return None
        for net in sorted(usable):
            if buffered_from(self.base, net) == net:
                return net
        return sorted(usable)[0]

    def support(self, eco_roots):
        """Base nets at the inputs of the new netlist's new logic behind
        the roots, nearest first."""
        eco = self.eco
        ones = self.base.ones
        order = []
        seen = set()
        queue = [net for net in eco_roots if net]
        frontier = []
        while queue and len(order) < 4000:
            net = queue.pop(0)
            if net in seen:
                continue
            seen.add(net)
            order.append(net)
            signature = eco.value.get(net)
            if signature is None:
                continue
            known = signature in self.by_signature or (~signature & ones) in self.by_signature
            if known and net not in eco_roots:
                frontier.append(net)
                continue
            source = eco.driver.get(net)
            if not source or not source[0]:
                continue
            instance = eco.netlist.instances[source[0]]
            if eco.kinds[instance.name] == "state" and instance.name in self.new_registers:
                frontier.append(net)
                continue
            if eco.kinds[instance.name] != "logic":
                continue
            for pin in eco.cells[instance.master].inputs():
                if pin in instance.pins:
                    queue.append(instance.pins[pin])
        return frontier

    def window(self, eco_nets, local, avoid):
        """Entries (kind, name, signature) for the search, one a signature."""
        ones = self.base.ones
        entries = []
        taken = set()

        def add(kind, name, signature):
            if signature in taken or signature in (0, ones) or len(entries) >= self.args.window:
                return
            taken.add(signature)
            entries.append((kind, name, signature))

        for net in local:
            if net not in avoid and not net.startswith("1'b"):
                add("net", net, self.base.value.get(net, 0))
        for net in eco_nets:
            signature = self.eco.value.get(net)
            source = self.eco.driver.get(net)
            if source and source[0] in self.new_registers:
                add("q", source[0], signature)
                continue
            for polarity in (signature, ~signature & ones):
                chosen = self.root(self.by_signature.get(polarity, []), avoid)
                if chosen:
                    add("net", chosen, polarity)
        return entries

    # ------------------------------------------------------------------
    # Choice
    # ------------------------------------------------------------------
    def weak_driver(self, net):
        """A net whose driver has drive 1 or less takes no new load directly:
        in the change order a rewire onto an a21oi_1 routed 236 um and
        broke its slew and capacitance limits at sign-off."""
        source = self.base.driver.get(net)
        if not source or not source[0]:
            return False
        master = self.base.netlist.instances[source[0]].master
        strength = re.search(r"_(\d+)$", master)
        return bool(strength) and int(strength.group(1)) <= 1

    def implementations(self, value, care, window, avoid, most, least=None):
        """Implementations with the fewest cells, from least up to most cells."""
        if least is None:
            least = self.args.min_cells
        ones = self.base.ones
        if least < 1:
            for entry in window:
                if entry[0] == "q" and (entry[2] ^ value) & care == 0:
                    return 0, [[("source", entry)]]
            for level, signature in (("0", 0), ("1", ones)):
                if (signature ^ value) & care == 0:
                    return 0, [[("source", ("const", level, signature))]]
            matches = []
            for signature, nets in self.by_signature.items():
                if signature in (0, ones):
                    continue
                if (signature ^ value) & care == 0:
                    chosen = self.root(nets, avoid)
                    if chosen and not self.weak_driver(chosen):
                        matches.append([("source", ("net", chosen, signature))])
            if matches:
                return 0, matches[:8]
        found = self.search.single(window, value, care) if least < 2 else []
        if found or most < 2:
            return 1, found
        return 2, self.search.double(window, value, care)

    def analyse(self):
        base = self.base
        eco = self.eco
        started = time.time()
        self.compare()
        self.index_base()
        gates = [Gate(kind, self.cells[self.masters[kind]]) for kind in GATE_KINDS]
        self.search = Search(gates, base.ones)
        eco_roots = [self.eco_points[key] for key in self.differing]
        for name in self.new_registers:
            instance = eco.netlist.instances[name]
            eco_roots.append(instance.pins.get("D"))
        support = self.support(eco_roots)
        self.log("nets of the new logic's support %d" % len(support))

        # Registers the base lacks: D functions first
        self.registers = []
        for name in self.new_registers:
            self.registers.append(self.new_register(name, support))

        # One substitution point
        results = []
        if self.differing:
            candidates = self.candidates()
            for partial in (False, True):
                self.partial = partial
                rejected = {"cone": 0, None: 0}
                feasible = []
                for net, sinks in candidates:
                    outcome = self.trial(sinks)
                    if not isinstance(outcome, tuple):
                        rejected[outcome] += 1
                        continue
                    feasible.append((net, sinks) + outcome)
                self.log("sink sets that fix %s changed endpoint %d (%d not fitting, %d cones too large)" %
                         ("some" if partial else "every", len(feasible), rejected[None], rejected["cone"]))
                if feasible or self.args.max_points < 2:
                    break
            # With several points, each takes as many endpoints as one can
            if feasible:
                most_covered = max(item[-1] for item in feasible)
                feasible = [item[:-1] for item in feasible if item[-1] == most_covered]
            best = None
            for most in range(1, self.args.max_cells + 1):
                for net, sinks, value, care, changed in feasible:
                    # Inputs of the point's driver and the other inputs of its sinks
                    local = []
                    source = base.driver.get(net)
                    if source and source[0] and base.kinds[source[0]] == "logic":
                        instance = base.netlist.instances[source[0]]
                        local = [instance.pins[pin] for pin in base.cells[instance.master].inputs()
                                 if pin in instance.pins]
                    for name, pin in sinks:
                        instance = base.netlist.instances[name]
                        if base.kinds[name] == "logic":
                            local += [other for key, other in sorted(instance.pins.items())
                                      if key != pin and key in base.cells[instance.master].inputs()]
                    window = self.window(support, local, changed)
                    count, found = self.implementations(value, care, window, changed, most)
                    for cells in found:
                        results.append((count, len(sinks), net, sinks, cells, care))
                    if found and (best is None or count < best):
                        best = count
                if results:
                    break
            if not results:
                raise SystemExit("no substitution point with an implementation of at most %d spare cells" %
                                 (2 if self.args.max_cells >= 2 else 1))
            least = min(item[0] for item in results)
            results = [item for item in results if item[0] == least]
            self.log("implementations with %d cells %d, at %d points" %
                     (least, len(results), len(set(item[3] for item in results))))
        self.choose(results)
        self.log("analysis %.1f s" % (time.time() - started))

    def new_register(self, name, support):
        """A register of the new netlist that a spare flop will hold."""
        eco = self.eco
        base = self.base
        instance = eco.netlist.instances[name]
        cell = eco.cells[instance.master]
        if any(pin in cell.inputs() for pin in ("SET_B", "SET")):
            raise SystemExit("new register %s sets to 1, which the spare flop cannot" % name)
        clocks = [pin for pin in cell.inputs() if pin in cell.clock_pins]
        domain = clock_root(eco, instance.pins.get(clocks[0])) if clocks else None
        if domain is None or domain[2]:
            raise SystemExit("clock of new register %s is not traced to a port" % name)
        value = eco.value.get(instance.pins.get("D"), 0)
        reset = instance.pins.get("RESET_B")
        endpoints = self.reset_endpoints(name) if reset else []
        eco_nets = self.support([instance.pins.get("D")]) or support
        local = []

        # Reset in the data path, from the reset net whose driver is
        # nearest the drivers of D's inputs. D itself may already stand in
        # the base, where the gate takes it.
        if endpoints:
            eco_nets = [instance.pins.get("D")] + eco_nets
            nets = [net for net in self.by_signature.get(eco.value.get(reset), []) if not is_spare(net)]
            if not nets:
                raise SystemExit("new register %s reaches %s, and its reset %s has no net in the base" %
                                 (name, endpoints[0], reset))
            anchors = [self.net_place(self.root(self.by_signature.get(eco.value.get(net), [])) or "")
                       for net in eco_nets]
            anchors = [point for point in anchors if point]
            reset_net = self.root(nets)
            if anchors:
                middle = (sum(point[0] for point in anchors) / len(anchors),
                          sum(point[1] for point in anchors) / len(anchors))
                placed = [(math.hypot(point[0] - middle[0], point[1] - middle[1]), net)
                          for net, point in ((net, self.net_place(net)) for net in nets) if point]
                if placed:
                    reset_net = min(placed)[1]
            value &= eco.value.get(reset)
            local = [reset_net]
            self.log("new register %s reaches %s%s: RESET_B tied high, reset %s into D" %
                     (name, endpoints[0], " and %d more" % (len(endpoints) - 1) if len(endpoints) > 1 else "",
                      reset_net))
        window = self.window(eco_nets, local, set())
        least = 1 if endpoints else self.args.min_cells
        count, found = self.implementations(value, base.ones, window, set(), self.args.max_cells, least)
        if not found:
            raise SystemExit("no implementation of D of new register %s%s" %
                             (name, " with its reset in a spare gate" if endpoints else ""))
        self.log("new register %s (%s), clock %s, D by %d cells" % (name, instance.master, domain[0], count))
        return {"name": name, "domain": domain, "d": found, "d_cells": count,
                "reset": eco.value.get(reset) if reset else None,
                "eco_reset": reset, "endpoints": endpoints}

    def reset_endpoints(self, name):
        """Macro inputs, gate enables and output ports that a register of
        the new netlist reaches through combinational cells."""
        eco = self.eco
        ports = defaultdict(list)
        for port, net in eco.output_ports.items():
            if not any(fnmatch.fnmatchcase(port, pattern) for pattern in self.args.skip_ports):
                ports[net].append(port)
        instance = eco.netlist.instances[name]
        found = []
        for net in sorted(eco.fanout_nets([net for pin, net in outputs_of(eco, instance)])):
            found += ["port %s" % port for port in ports.get(net, [])]
            for load, pin in eco.loads.get(net, []):
                cell = eco.cells[eco.netlist.instances[load].master]
                if eco.kinds[load] == "macro" and pin_base(pin) not in cell.clock_pins:
                    found.append("%s/%s" % (load, pin))
                elif cell.clock_gate and pin in cell.enable_pins:
                    found.append("%s/%s" % (load, pin))
        return sorted(set(found))

    # ------------------------------------------------------------------
    # Spare instances
    # ------------------------------------------------------------------
    def choose(self, results):
        options = results or [(0, 0, None, (), [], 0)]
        picked = None
        nearest = None
        self.reach_message = "no spare cluster holds the cells of any implementation"
        # The first implementation of each register's D, then the others
        # while no cluster within reach holds the cells
        firsts = [register["d"][0] for register in self.registers]
        others = itertools.product(*[register["d"][:8] for register in self.registers])
        alternatives = [firsts] + [list(combo) for combo in itertools.islice(others, 1, 64)]
        for d_choices in alternatives:
            for count, rewires, net, sinks, cells, care in options:
                kinds = [gate.kind for gate, assignment in cells if gate != "source"]
                if cells and cells[0][0] == "source" and cells[0][1][0] == "const":
                    kinds.append("tie")
                for register, d_cells in zip(self.registers, d_choices):
                    kinds += [gate.kind for gate, assignment in d_cells if gate != "source"]
                    kinds.append("dff")
                pins = [self.places.get(name) for name, pin in sinks]
                for gate, assignment in cells:
                    if gate == "source":
                        if assignment[0] == "net":
                            pins.append(self.net_place(assignment[1]))
                        continue
                    for entry in assignment.values():
                        if entry[0] == "net":
                            pins.append(self.net_place(entry[1]))
                for d_cells in d_choices:
                    for gate, assignment in d_cells:
                        entries = [assignment] if gate == "source" else assignment.values()
                        for entry in entries:
                            if entry[0] == "net":
                                pins.append(self.net_place(entry[1]))
                known = [point for point in pins if point]
                centroid = None
                if known:
                    centroid = (sum(point[0] for point in known) / len(known),
                                sum(point[1] for point in known) / len(known))
                cluster, distance, hub = self.nearest_cluster(kinds, centroid)

                # New wire: a star from the spares, or from the existing driver,
                # to every pin
                wire = 0.0
                if len(known) == len(pins) and known:
                    hub = hub or centroid
                    if cells and cells[0][0] == "source" and cells[0][1][0] == "net" and count == 0:
                        hub = self.net_place(cells[0][1][1]) or centroid
                    wire = sum(abs(point[0] - hub[0]) + abs(point[1] - hub[1]) for point in known)

                # Each step of a kind's rank, and each tied input, weighs as
                # 25 um of wire, so that a plain kind wins within a cluster
                plainness = sum(KIND_RANK.get(kind, 5) for kind in kinds)
                for gate, assignment in cells:
                    if gate != "source":
                        plainness += sum(1 for entry in assignment.values() if entry[0] == "const")
                key = (count, wire + 25.0 * plainness, rewires,
                       distance if distance is not None else 0.0, wire)
                if not self.abstract and kinds:
                    if cluster is None:
                        continue
                    if distance > self.args.reach:
                        if nearest is None or distance < nearest[1]:
                            nearest = (cluster, distance, kinds)
                        continue
                if picked is None or key < picked[0]:
                    picked = (key, net, sinks, cells, kinds, centroid, cluster, distance, d_choices, care)
            if picked is not None:
                break
        if picked is None:
            synchronous = [register for register in self.registers if register["endpoints"]]
            if synchronous and not self.abstract:
                register = synchronous[0]
                beyond = ""
                if nearest is not None:
                    beyond = "; nearest cluster holding %s is spare_%d at %.1f um" % (
                        " ".join(nearest[2]), nearest[0], nearest[1])
                raise SystemExit("new register %s reaches %s, so its reset goes into D through a spare gate, "
                                 "and no spare cluster within the reach of %.1f um holds that gate with the "
                                 "other cells of the edit%s" %
                                 (register["name"], register["endpoints"][0], self.args.reach, beyond))
            if nearest is not None:
                raise SystemExit("nearest cluster holding %s is spare_%d at %.1f um from the pins, "
                                 "beyond the reach of %.1f um" %
                                 (" ".join(nearest[2]), nearest[0], nearest[1], self.args.reach))
            raise SystemExit(self.reach_message)
        key, net, sinks, cells, kinds, centroid, cluster, distance, d_choices, care = picked
        self.wire = key[-1]
        self.cell_count = key[0]
        if net is not None:
            self.log("chosen point %s with %d rewires, function needed on %d patterns, "
                     "new wire about %.0f um" % (net, len(sinks), bin(care).count("1"), key[-1]))
        self.point = (net, sinks)
        self.implementation = cells
        self.d_implementations = d_choices
        self.kinds_used = kinds
        self.centroid = centroid
        self.cluster = cluster
        self.distance = distance

    def feeds_scan_data(self, sinks):
        """Whether a sink is a scan input or reaches one through buffers.

        Scan stitching may take a scan input from a functional net behind
        buffers or inverters, and rewiring such a sink would cut the chain.
        """
        base = self.base
        for name, pin in sinks:
            if pin == "SCD":
                return True
            instance = base.netlist.instances.get(name)
            if instance is None or base.kinds.get(name) != "logic":
                continue
            cell = base.cells[instance.master]
            if len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
                continue
            for output, other in outputs_of(base, instance):
                loads, nets = buffered_loads(base, other)
                if any(load_pin == "SCD" for load_name, load_pin in loads):
                    return True
        return False

    def nearest_cluster(self, kinds, centroid):
        """Cluster with unused spares of every kind, nearest the centroid."""
        if self.abstract or not kinds:
            return None, None, None
        if centroid is None:
            raise SystemExit("no positions for the pins of the edit: give the base DEF")
        need = defaultdict(int)
        for kind in kinds:
            need[kind] += 1
        best = None
        for number, cluster in self.clusters.items():
            chosen = []
            for kind, count in need.items():
                free = [name for name in cluster["cells"].get(kind, []) if self.unused(name, number)]
                chosen += free[:count]
                if len(free) < count:
                    chosen = None
                    break
            if chosen is None:
                continue
            places = [self.places.get(name) for name in chosen]
            if any(place is None for place in places):
                continue
            distance = max(math.hypot(place[0] - centroid[0], place[1] - centroid[1]) for place in places)
            hub = (sum(place[0] for place in places) / len(places),
                   sum(place[1] for place in places) / len(places))
            if best is None or distance < best[1]:
                best = (number, distance, hub)
        if best is None:
            return None, None, None
        return best

    # ------------------------------------------------------------------
    # Edits
    # ------------------------------------------------------------------
    def take(self, kind):
        if self.abstract:
            self.abstract_count += 1
            return "metal_cell_%d" % self.abstract_count
        cluster = self.clusters[self.cluster]
        for name in cluster["cells"].get(kind, []):
            if name not in self.taken and self.unused(name, self.cluster):
                self.taken.add(name)
                return name
        raise SystemExit("spare_%d has no unused %s left" % (self.cluster, kind))

    def new_net(self):
        self.net_count += 1
        return "metal_%d" % (self.net_offset + self.net_count)

    def constant_net(self, level):
        if self.abstract:
            return "1'b%d" % level
        cluster = self.clusters[self.cluster]
        return cluster["hi"] if level else cluster["lo"]

    def build(self, cells, q_nets):
        """Spare cells for an implementation. Returns the net it drives."""
        outputs = []
        for gate, assignment in cells:
            if gate == "source":
                kind, name, signature = assignment
                if kind == "const":
                    return self.constant_net(int(name))
                return q_nets[name] if kind == "q" else name
            name = self.take(gate.kind)
            output = self.new_net()
            connect = {}
            for pin, entry in assignment.items():
                if entry[0] == "const":
                    connect[pin] = self.constant_net(int(entry[1]))
                elif entry[0] == "cell":
                    connect[pin] = outputs[-1]
                elif entry[0] == "q":
                    connect[pin] = q_nets[entry[1]]
                else:
                    connect[pin] = entry[1]
            connect[gate.output] = output
            self.edits_cells.append({"inst": name, "master": gate.master, "kind": gate.kind,
                                     "connect": connect})
            self.new_nets.append(output)
            outputs.append(output)
        return outputs[-1]

    def flop_for(self, register, q_net, d_net):
        """Spare flop for a new register: D, reset, scan enable and a place
        in the nearest scan chain."""
        base = self.base
        name = self.take("dff")
        spare = base.netlist.instances.get(name)
        place = self.places.get(name) or self.centroid
        connect = {"D": d_net, "Q": q_net}
        if spare is not None:
            domain = clock_root(base, spare.pins.get("CLK"))
            if domain is None or (domain[0], domain[1]) != register["domain"][:2]:
                raise SystemExit("spare flop %s is clocked from %s, new register %s from %s" %
                                 (name, domain, register["name"], register["domain"]))
        flops = []
        for other, instance in base.netlist.instances.items():
            if is_spare(other) or base.kinds[other] != "state":
                continue
            cell = base.cells[instance.master]
            if cell.clock_gate or "SCD" not in cell.inputs():
                continue
            domain = clock_root(base, instance.pins.get("CLK"))
            if domain is None or domain[:2] != register["domain"][:2]:
                continue
            where = self.places.get(other)
            distance = math.hypot(where[0] - place[0], where[1] - place[1]) if where and place else 0.0
            flops.append((distance, other))
        flops.sort()
        if not flops:
            raise SystemExit("no scan flop on the clock of %s" % register["name"])

        if spare is None:
            connect["CLK"] = base.netlist.instances[flops[0][1]].pins["CLK"]
            connect["RESET_B"] = "1'b1"

        # Reset from the nearest flop whose reset matches, or tied off where
        # D takes it
        if register["endpoints"]:
            connect["RESET_B"] = self.constant_net(1)
            self.log("  RESET_B of %s on %s, its reset in D" % (name, connect["RESET_B"]))
        elif register["reset"] is not None:
            for distance, other in flops:
                net = base.netlist.instances[other].pins.get("RESET_B")
                if net and base.value.get(net) == register["reset"]:
                    connect["RESET_B"] = net
                    self.log("  reset of %s from %s (%.1f um)" % (name, other, distance))
                    break
            else:
                raise SystemExit("no flop near %s has the reset of %s" % (name, register["name"]))

        # Chain: after the nearest flop whose scan output goes to another flop
        for distance, other in flops:
            instance = base.netlist.instances[other]
            q = instance.pins.get("Q")
            if q is None:
                continue
            loads, nets = buffered_loads(base, q)
            following = [item for item in loads if item[1] == "SCD" and not is_spare(item[0])]
            if len(following) != 1:
                continue
            successor = following[0][0]
            old = base.netlist.instances[successor].pins["SCD"]
            scan_enable = instance.pins.get("SCE")
            if traced_to(base, scan_enable) != ("scan_en", False):
                continue
            connect["SCE"] = scan_enable
            connect["SCD"] = old
            self.edits_rewires.append({"inst": successor, "pin": "SCD", "from": old, "to": q_net})
            self.log("  %s goes into the scan chain after %s (%.1f um), before %s" %
                     (name, other, distance, successor))
            break
        else:
            raise SystemExit("no scan chain link near %s" % name)
        self.edits_cells.append({"inst": name, "master": self.masters["dff"], "kind": "dff",
                                 "connect": connect})
        return name

    def edits(self):
        self.taken = set()
        self.abstract_count = 0
        self.net_count = 0
        self.edits_cells = []
        self.edits_rewires = []
        self.new_nets = []
        self.alias = {}
        self.register_names = {}
        q_nets = {}
        for register in self.registers:
            q_nets[register["name"]] = self.new_net()
            self.new_nets.append(q_nets[register["name"]])
        if self.point[0] is not None:
            sinks = self.point[1]
            output = self.build(self.implementation, q_nets)
            for name, pin in sinks:
                before = self.base.netlist.instances[name].pins[pin]
                self.edits_rewires.append({"inst": name, "pin": pin, "from": before, "to": output})
        for register, d_cells in zip(self.registers, self.d_implementations):
            d_net = self.build(d_cells, q_nets)
            flop = self.flop_for(register, q_nets[register["name"]], d_net)
            self.alias["state:" + flop] = "state:" + register["name"]
            self.register_names[register["name"]] = flop
        if self.args.drop_rewire is not None:
            dropped = self.edits_rewires.pop(self.args.drop_rewire)
            self.log("rewire left out on request: %s/%s" % (dropped["inst"], dropped["pin"]))

    def patched(self):
        """The base netlist with the edits applied."""
        base = self.base
        netlist = Netlist()
        netlist.name = base.netlist.name
        netlist.ports = dict(base.netlist.ports)
        netlist.buses = dict(base.netlist.buses)
        for name, instance in base.netlist.instances.items():
            copy = Instance(name, instance.master)
            copy.pins = dict(instance.pins)
            netlist.instances[name] = copy
        for cell in self.edits_cells:
            instance = netlist.instances.get(cell["inst"])
            if instance is None:
                if not self.abstract:
                    raise SystemExit("edit names %s, which the base lacks" % cell["inst"])
                instance = Instance(cell["inst"], cell["master"])
                netlist.instances[cell["inst"]] = instance
            instance.pins.update(cell["connect"])
        for rewire in self.edits_rewires:
            instance = netlist.instances[rewire["inst"]]
            if instance.pins.get(rewire["pin"]) != rewire["from"]:
                raise SystemExit("%s/%s is not on %s" % (rewire["inst"], rewire["pin"], rewire["from"]))
            instance.pins[rewire["pin"]] = rewire["to"]
        return netlist

    def changed_nets(self):
        nets = set()
        for cell in self.edits_cells:
            instance = self.base.netlist.instances.get(cell["inst"])
            for pin, net in cell["connect"].items():
                before = instance.pins.get(pin) if instance else None
                if before != net:
                    nets.add(net)
                    if before:
                        nets.add(before)
        for rewire in self.edits_rewires:
            nets.add(rewire["from"])
            nets.add(rewire["to"])
        return sorted(net for net in nets if not net.startswith("1'b"))


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------


def combined(points, base, log):
    """The edits of successive substitution points as one patch of the
    original base."""
    patch = points[-1]
    first = points[0]
    patch.base = base
    patch.edits_cells = [cell for item in points for cell in item.edits_cells]
    patch.edits_rewires = [rewire for item in points for rewire in item.edits_rewires]
    patch.new_nets = [net for item in points for net in item.new_nets]
    patch.kinds_used = [kind for item in points for kind in item.kinds_used]
    patch.alias = {key: value for item in points for key, value in item.alias.items()}
    patch.differing = first.differing
    patch.all_points = [item.point for item in points]
    log("")
    log("%d substitution points" % len(points))
    return patch


def check(patch, design, eco, patterns, constants, log):
    """Compared points of the patched base against the new netlist on the
    patterns. Returns the number that differ, and the bit positions."""
    design.simulate(Aliased(patterns, patch.alias), constants)
    eco.simulate(patterns, constants)
    ours = compared_pins(design, patch.args.skip_ports)
    theirs = functional_points(eco, patch.args.skip_ports)
    names = patch.register_names
    synchronous = {register["name"]: register["eco_reset"] for register in patch.registers
                   if register["endpoints"]}
    wrong = []
    positions = 0
    for key, net in sorted(theirs.items()):
        mine = (names.get(key[0], key[0]), key[1])
        if mine not in ours:
            wrong.append((key, "missing"))
            continue
        wanted = eco.value.get(net, 0)
        # A register whose reset went into D holds its clear high
        if key[0] in synchronous and key[1] == "RESET_B":
            wanted = eco.ones
        elif key[0] in synchronous and key[1] == "D":
            wanted &= eco.value.get(synchronous[key[0]], 0)
        difference = design.pin_value(*mine) ^ wanted
        if difference:
            wrong.append((key, "differs in %d patterns" % bin(difference).count("1")))
            positions |= difference
    log("check on patterns of seed %d: %d compared points, %d differ" %
        (patterns.seed, len(theirs), len(wrong)))
    for key, what in wrong[:12]:
        log("  %s/%s %s" % (key[0] or "port", key[1], what))
    text = format(positions, "b")[::-1] if positions else ""
    return len(wrong), [index for index, bit in enumerate(text) if bit == "1"][:2048]


def check_chains(before, after, log):
    """Scan chains before and after: the same, but for spare flops added."""
    problems = []
    for port in sorted(before):
        old_chain, old_end = before[port]
        new_chain, new_end = after.get(port, ([], "missing"))
        if old_end != new_end:
            problems.append("%s ends at %s, was %s" % (port, new_end, old_end))
        if [name for name in new_chain if not is_spare(name)] != old_chain:
            problems.append("%s: order of its flops changed" % port)
        added = [name for name in new_chain if is_spare(name)]
        log("scan chain %s: %d flops, %d before%s" %
            (port, len(new_chain), len(old_chain), ", spares " + " ".join(added) if added else ""))
    return problems


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the base")
    parser.add_argument("--base-def", help="final DEF of the base, for positions")
    parser.add_argument("--new", required=True, help="synthesized netlist of the fixed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0"], help="PORT=0 or PORT=1")
    parser.add_argument("--skip-ports", nargs="*", default=["scan_out*"])
    parser.add_argument("--reach", type=float, default=150.0, help="um from the pins' centroid")
    # The new logic's support nets enter in both polarities. On the change
    # order of run rel-18 they passed 32 entries before the net that a
    # one-cell fix needs, so the window holds 96
    parser.add_argument("--window", type=int, default=96, help="existing nets offered to the search")
    parser.add_argument("--max-cells", type=int, default=2, choices=(1, 2))
    parser.add_argument("--min-cells", type=int, default=0, choices=(0, 1, 2),
                        help="1 or 2 leaves out rewires to existing nets alone")
    parser.add_argument("--max-points", type=int, default=3,
                        help="substitution points, each fixing the endpoints that it can")
    parser.add_argument("--buffer-beyond", type=float, default=150.0,
                        help="um of new wire beyond which a rewire takes a spare cell")
    parser.add_argument("--cone-limit", type=int, default=4000)
    parser.add_argument("--words", type=int, default=16, help="2048-bit words of patterns")
    parser.add_argument("--rounds", type=int, default=4, help="checks on fresh patterns")
    parser.add_argument("--kinds-only", action="store_true", help="map to kinds, not instances")
    parser.add_argument("--drop-rewire", type=int, help="leave one rewire out (checks the check)")
    parser.add_argument("--out", required=True, help="edit list, JSON")
    parser.add_argument("--log", help="readable log")
    args = parser.parse_args()

    started = time.time()
    messages = []

    # A failed run must leave no edit list behind
    if os.path.exists(args.out):
        os.remove(args.out)

    def log(text):
        print(text, flush=True)
        messages.append(text)

    def finish(code):
        if args.log:
            with open(args.log, "w") as handle:
                handle.write("\n".join(messages) + "\n")
        sys.exit(code)

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    constants = {}
    for item in args.hold:
        port, level = item.split("=")
        constants[port] = int(level)
    base_netlist = read_verilog(args.base)
    eco_netlist = read_verilog(args.new)
    places, ports = read_def(args.base_def) if args.base_def else ({}, {})
    log("base %d cells, new netlist %d cells, %d placed instances" %
        (len(base_netlist.instances), len(eco_netlist.instances), len(places)))

    patterns = Words(args.words, 1)
    eco = Design(eco_netlist, cells)
    min_cells = args.min_cells
    for attempt in range(1, args.rounds + 1):
        base = Design(read_verilog(args.base), cells)
        base.simulate(patterns, constants)
        base.forced = {}
        eco.simulate(patterns, constants)
        log("")
        log("round %d on %d patterns" % (attempt, patterns.width))

        # Points one after another, each on the base as the earlier ones
        # left it, until no endpoint differs
        current = base
        points = []
        for index in range(args.max_points):
            args.min_cells = min_cells
            patch = MetalPatch(args, cells, current, eco, places, ports, log)
            patch.net_offset = sum(item.net_count for item in points)
            try:
                patch.analyse()
                # A rewire that would hang a long new wire on an existing
                # driver takes a spare instead, which drives it from near
                # its sinks
                if patch.cell_count == 0 and not patch.registers and patch.wire > args.buffer_beyond \
                        and not patch.abstract:
                    log("new wire of about %.0f um is beyond %.0f um: a spare cell drives it" %
                        (patch.wire, args.buffer_beyond))
                    args.min_cells = 1
                    offset = patch.net_offset
                    patch = MetalPatch(args, cells, current, eco, places, ports, log)
                    patch.net_offset = offset
                    patch.analyse()
            except SystemExit as stop:
                log("stopped: %s" % stop)
                finish(1)
            if patch.abstract and patch.kinds_used:
                log("no spare cells in the base: mapped to kinds only")
            patch.edits()
            points.append(patch)
            # New registers go by other names in the patched base, so the
            # fix then has one point and the check below judges it
            if patch.registers:
                break
            current = Design(patch.patched(), cells)
            current.simulate(patterns, constants)
            current.forced = {}
            remaining = MetalPatch(args, cells, current, eco, places, ports, lambda text: None)
            remaining.compare()
            if not remaining.differing:
                break
            if index + 1 < args.max_points:
                log("")
                log("%d endpoints still differ: next substitution point" % len(remaining.differing))
        patch = combined(points, base, log) if len(points) > 1 else points[0]
        patched = Design(patch.patched(), cells)
        failures = 0
        for check_round in range(args.rounds):
            fresh = Words(args.words, 100 * attempt + check_round)
            failures, positions = check(patch, patched, eco, fresh, constants, log)
            if failures:
                break
        if not failures:
            break
        if args.drop_rewire is not None:
            break
        patterns.add_counterexamples(fresh, positions)
    if failures:
        log("the patched base differs from the new netlist: no edit list written")
        finish(1)

    chains = check_chains(scan_chains(base), scan_chains(patched), log)
    if chains:
        for problem in chains:
            log("scan chain fault: %s" % problem)
        log("no edit list written")
        finish(1)

    # Report
    def names(entry):
        if entry[0] == "const":
            return entry[1]
        if entry[0] == "q":
            return "new register %s" % entry[1]
        return entry[1]

    log("")
    for item in points:
        net, sinks = item.point
        if net is None:
            continue
        sink_nets = [item.base.netlist.instances[name].pins[pin] for name, pin in sinks]
        if set(sink_nets) == {net}:
            log("substitution point %s, %d of %d functional loads rewired" %
                (net, len(sinks), len(item.functional_loads(net))))
        else:
            log("substitution point %s behind its buffers and inverters, %d of %d functional loads rewired" %
                (net, len(sinks), len(item.tree_functional_loads(net))))
        for (name, pin), sink_net in zip(sinks, sink_nets):
            log("  %s/%s on %s" % (name, pin, sink_net))
        if item.implementation and item.implementation[0][0] == "source":
            log("new function: the existing net %s" % names(item.implementation[0][1]))
        else:
            log("new function: %s" % describe(item.implementation, names))
    net, sinks = points[0].point
    sinks = [sink for item in points for sink in item.point[1]]
    for cell in patch.edits_cells:
        place = places.get(cell["inst"])
        where = ""
        if place:
            where = " at (%.2f, %.2f) um" % place
            if patch.centroid:
                where += ", %.1f um from the pins' centroid" % math.hypot(
                    place[0] - patch.centroid[0], place[1] - patch.centroid[1])
        log("spare %s (%s)%s" % (cell["inst"], cell["kind"], where))
        for pin, value in sorted(cell["connect"].items()):
            log("  %s -> %s" % (pin, value))
    drivers = {}
    for cell in patch.edits_cells:
        for pin, value in cell["connect"].items():
            if value in patch.new_nets and pin in ("X", "Y", "Q"):
                drivers[value] = places.get(cell["inst"])
    for rewire in patch.edits_rewires:
        sink = places.get(rewire["inst"])
        source = drivers.get(rewire["to"]) or patch.net_place(rewire["to"])
        length = ""
        if sink and source:
            length = ", %.0f um from its new driver" % (abs(sink[0] - source[0]) + abs(sink[1] - source[1]))
        log("rewire %s/%s from %s to %s%s" % (rewire["inst"], rewire["pin"], rewire["from"], rewire["to"], length))
    if patch.centroid and patch.cluster is not None:
        log("pins' centroid (%.2f, %.2f) um, cluster spare_%d, reach %.1f um" %
            (patch.centroid[0], patch.centroid[1], patch.cluster, args.reach))
    elif not patch.edits_cells:
        log("no spare cell used")

    summary = {
        "base": args.base,
        "new": args.new,
        "changed_endpoints": ["%s/%s" % (key[0] or "port", key[1]) for key in patch.differing],
        "substitution_points": [item.point[0] for item in points],
        "rewired_sinks": len(sinks),
        "spare_cells": len(patch.edits_cells),
        "kinds": patch.kinds_used,
        "mapped_to": "kinds" if patch.abstract else "instances",
        "clusters": [None if item.cluster is None else "spare_%d" % item.cluster for item in points],
        "distances_um": [None if item.distance is None else round(item.distance, 2) for item in points],
        "reach_um": args.reach,
        "reset_in_d": [register["name"] for register in patch.registers if register["endpoints"]],
        "patterns_checked": args.rounds * patterns.WORD * args.words,
        "seconds": round(time.time() - started, 1),
    }
    # Kinds only: no instance is named, so that none can be added by mistake
    written = []
    for cell in patch.edits_cells:
        written.append({"inst": None if patch.abstract else cell["inst"], "master": cell["master"],
                        "connect": cell["connect"]})
    edits = {
        "cells": written,
        "new_nets": patch.new_nets,
        "rewire": patch.edits_rewires,
        "changed_nets": patch.changed_nets(),
        "summary": summary,
    }
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=2)
        handle.write("\n")
    log("edit list %s: %d spare cells, %d rewires, %d changed nets, %.1f s" %
        (args.out, len(patch.edits_cells), len(patch.edits_rewires), len(edits["changed_nets"]),
         time.time() - started))
    finish(0)


if __name__ == "__main__":
    main()
