# ============================================================================
# eco_patch.py : change order edit list from two netlists
# ============================================================================

import argparse
import random
import re
import sys
from collections import defaultdict

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------


class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.clock_pins = set()
        self.enable_pins = set()
        self.state_pins = set()
        self.sequential = False
        self.clock_gate = False
        self.compiled = {}

    def inputs(self):
        return [p for p, d in self.direction.items() if d == "input"]

    def outputs(self):
        return [p for p, d in self.direction.items() if d == "output"]


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return re.finditer(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)


def read_liberty(path, cells):
    text = open(path).read()
    stack = []
    words = []
    cell = None
    cell_depth = -1
    for match in liberty_tokens(text):
        token = match.group(0)
        if token == "{":
            group = words[0] if words else ""
            argument = " ".join(words[1:]).strip('"') if len(words) > 1 else ""
            stack.append((group, argument))
            if group == "cell":
                cell = Cell(argument)
                cells[argument] = cell
                cell_depth = len(stack)
            elif cell is not None and len(stack) == cell_depth + 1:
                if group in ("ff", "latch", "statetable"):
                    cell.sequential = True
            words = []
        elif token == "}":
            group, argument = stack.pop()
            if group == "cell":
                cell = None
            words = []
        elif token == ";":
            if cell is not None and len(words) >= 3 and words[1] == ":":
                attribute_group(cell, stack, cell_depth, words[0], words[2].strip('"'))
            words = []
        elif token in ("(", ")", ","):
            continue
        else:
            words.append(token)
    return cells


def attribute_group(cell, stack, cell_depth, key, value):
    depth = len(stack)
    if depth == cell_depth:
        if key == "clock_gating_integrated_cell":
            cell.clock_gate = True
        return
    group, argument = stack[cell_depth]
    if depth == cell_depth + 1 and group in ("pin", "bus"):
        if key == "direction":
            cell.direction[argument] = value
        elif key == "function":
            cell.function[argument] = value
        elif key == "clock" and value == "true":
            cell.clock_pins.add(argument)
        elif key == "clock_gate_enable_pin" and value == "true":
            cell.enable_pins.add(argument)
    elif depth == cell_depth + 1 and group in ("ff", "latch", "statetable"):
        if key in ("clocked_on", "enable", "clocked_on_also"):
            cell.clock_pins.update(re.findall(r"[A-Za-z_]\w*", value))
        elif key in ("next_state", "data_in", "clear", "preset"):
            cell.state_pins.update(re.findall(r"[A-Za-z_]\w*", value))


def compile_function(expression):
    """Liberty Boolean expression to a Python expression over pin names."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'&*+|^()]", expression)
    output = []
    previous = None
    for token in tokens:
        operand_end = previous is not None and (previous == ")" or previous == "'" or
                                                re.match(r"\w", previous))
        operand_start = token == "(" or token == "!" or re.match(r"\w", token)
        if operand_end and operand_start:
            output.append("&")
        if token == "!":
            output.append("~")
        elif token == "'":
            # postfix complement of the previous operand
            depth = 0
            index = len(output) - 1
            while index >= 0:
                if output[index] == ")":
                    depth += 1
                elif output[index] == "(":
                    depth -= 1
                if depth == 0:
                    break
                index -= 1
            output.insert(index, "~")
        elif token in ("*", "&"):
            output.append("&")
        elif token in ("+", "|"):
            output.append("|")
        elif token == "^":
            output.append("^")
        elif token in ("(", ")"):
            output.append(token)
        elif token == "1":
            output.append("ONES")
        elif token == "0":
            output.append("0")
        else:
            output.append("v['%s']" % token)
        previous = token
    return " ".join(output)


# ----------------------------------------------------------------------------
# Verilog
# ----------------------------------------------------------------------------


class Instance:
    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.pins = {}


class Netlist:
    def __init__(self):
        self.name = ""
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.buses = {}

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
        return [name]


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
    return ["1'b%d" % ((number >> i) & 1) for i in reversed(range(int(width)))]


def read_verilog(path):
    tokens = verilog_tokens(open(path).read())
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression(index):
        """Returns (bit names, most significant first), next index."""
        token = tokens[index]
        if token == "{":
            bits = []
            index += 1
            while tokens[index] != "}":
                part, index = expression(index)
                bits.extend(part)
                if tokens[index] == ",":
                    index += 1
            return bits, index + 1
        if re.match(r"\d+'", token):
            return constant_bits(token), index + 1
        name = name_of(token)
        index += 1
        if index < len(tokens) and tokens[index] == "[":
            first = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                second = int(tokens[index + 3])
                step = -1 if first >= second else 1
                bits = ["%s[%d]" % (name, i) for i in range(first, second + step, step)]
                return bits, index + 5
            return ["%s[%d]" % (name, first)], index + 3
        return netlist.bits(name), index

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.name = name_of(tokens[position + 1])
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bus = None
            if tokens[position] == "[":
                bus = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(tokens[position])
                if bus:
                    netlist.buses[name] = bus
                if token != "wire":
                    for bit in netlist.bits(name):
                        netlist.ports[bit] = token
                position += 1
                if tokens[position] == ",":
                    position += 1
                    continue
                break
            position += 1
        elif token == "assign":
            left, position = expression(position + 1)
            right, position = expression(position + 1)
            for target, source in zip(left, right):
                netlist.aliases.append((target, source))
            position += 1
        elif token == "endmodule":
            position += 1
        else:
            master = token
            name = name_of(tokens[position + 1])
            instance = Instance(name, master)
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                if tokens[position] == ")":
                    position += 1
                    continue
                bits, position = expression(position)
                position += 1
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for i, bit in enumerate(reversed(bits)):
                        instance.pins["%s[%d]" % (pin, i)] = bit
            position += 2
            netlist.instances[name] = instance
    return netlist


# ----------------------------------------------------------------------------
# Signatures
# ----------------------------------------------------------------------------


def pin_base(pin):
    return pin.split("[")[0]


def is_buffer(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    return (len(inputs) == 1 and len(outputs) == 1 and
            cell.function.get(outputs[0], "").replace(" ", "").strip("()") == inputs[0])


class Patterns:
    """Random values of ports, registers and macro outputs, the same in both
    netlists for the same name, in words of 16384 bits. A third of the
    words are drawn freely. In the others every variable is a shared word
    with a few bits flipped, so that equal-field compares and rare selects
    are also taken. Words of counterexamples can be added."""

    WORD = 16384

    def __init__(self, words, seed):
        self.words = words
        self.seed = seed
        generator = random.Random(seed)
        self.shared = [generator.getrandbits(self.WORD) for _ in range(words)]
        self.extra = []
        self.cache = {}

    @property
    def width(self):
        return self.WORD * (self.words + len(self.extra))

    def random_word(self, key, word):
        generator = random.Random("%s:%s:%d" % (self.seed, key, word))
        if word % 3 == 0 or word >= self.words:
            return generator.getrandbits(self.WORD)
        flips = -1
        for _ in range(2 + word % 3):
            flips &= generator.getrandbits(self.WORD)
        return self.shared[word] ^ flips

    def __call__(self, key):
        value = self.cache.get(key)
        if value is None:
            value = 0
            for word in range(self.words):
                value |= self.random_word(key, word) << (self.WORD * word)
            self.cache[key] = value
        for index in range(len(self.extra)):
            word = self.words + index
            if value >> (self.WORD * word) == 0:
                part = self.extra[index].get(key)
                if part is None:
                    part = self.random_word(key, word)
                value |= part << (self.WORD * word)
        self.cache[key] = value
        return value

    def add_counterexamples(self, other, positions):
        """A word that repeats the values of other at the bit positions."""
        positions = sorted(positions)[:self.WORD]
        copies = self.WORD // len(positions)
        word = {}
        for key, value in other.cache.items():
            text = format(value, "b")[::-1]
            bits = "".join(text[position] if position < len(text) else "0"
                           for position in reversed(positions))
            word[key] = int(bits * copies, 2)
        self.extra.append(word)


class Design:
    """A netlist with cell views, its drivers, loads and signatures."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.kinds = {}
        aliases = dict(netlist.aliases)
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                raise SystemExit("no Liberty view of %s (%s)" % (instance.master, instance.name))
            if cell.clock_gate or cell.sequential:
                self.kinds[instance.name] = "state"
            elif cell.function and len(cell.function) == len(cell.outputs()):
                self.kinds[instance.name] = "logic"
            else:
                self.kinds[instance.name] = "macro"
            for pin, net in list(instance.pins.items()):
                while net in aliases:
                    net = aliases[net]
                instance.pins[pin] = net
                direction = cell.direction.get(pin_base(pin))
                if direction == "output":
                    self.driver[net] = (instance.name, pin)
                elif direction == "input":
                    self.loads[net].append((instance.name, pin))
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
        self.output_ports = {}
        for port, direction in netlist.ports.items():
            if direction == "output":
                net = port
                while net in aliases:
                    net = aliases[net]
                self.output_ports[port] = net
        self.sequence = self.order()

    def order(self):
        """Combinational instances in topological order."""
        pending = {}
        users = defaultdict(list)
        ready = []
        for instance in self.netlist.instances.values():
            if self.kinds[instance.name] != "logic":
                continue
            count = 0
            for pin in self.cells[instance.master].inputs():
                source = self.driver.get(instance.pins.get(pin))
                if source and source[0] and self.kinds[source[0]] == "logic":
                    count += 1
                    users[source[0]].append(instance.name)
            pending[instance.name] = count
            if count == 0:
                ready.append(instance.name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise SystemExit("combinational loop among %d cells" % (len(pending) - len(order)))
        return order

    def simulate(self, patterns, constants, forced=None):
        self.ones = (1 << patterns.width) - 1
        self.forced = forced or {}
        value = {"1'b0": 0, "1'b1": self.ones}
        for port, direction in self.netlist.ports.items():
            if direction != "input":
                continue
            if port in constants or pin_base(port) in constants:
                level = constants.get(port, constants.get(pin_base(port)))
                value[port] = self.ones if level else 0
            else:
                value[port] = patterns("port:" + port)
        for instance in self.netlist.instances.values():
            kind = self.kinds[instance.name]
            cell = self.cells[instance.master]
            if kind == "state":
                state = patterns("state:" + instance.name)
                for pin in cell.outputs():
                    if pin in instance.pins:
                        inverted = pin.endswith("_N")
                        value[instance.pins[pin]] = (~state & self.ones) if inverted else state
            elif kind == "macro":
                for pin, net in instance.pins.items():
                    if cell.direction.get(pin_base(pin)) == "output":
                        value[net] = patterns("macro:%s/%s" % (instance.name, pin))
        for name in self.sequence:
            self.evaluate(self.netlist.instances[name], value)
        self.value = value
        return value

    def pin_value(self, name, pin):
        if (name, pin) in self.forced:
            return self.forced[(name, pin)]
        if not name:
            return self.value.get(self.output_ports.get(pin), 0)
        net = self.netlist.instances[name].pins.get(pin)
        return self.value.get(net, 0) if net else 0

    def evaluate(self, instance, value, override=None, store=True):
        cell = self.cells[instance.master]
        inputs = {}
        for pin in cell.inputs():
            if override and pin in override:
                inputs[pin] = override[pin]
            elif (instance.name, pin) in self.forced:
                inputs[pin] = self.forced[(instance.name, pin)]
            else:
                inputs[pin] = value.get(instance.pins.get(pin), 0)
        results = {}
        for pin in cell.outputs():
            code = cell.compiled.get(pin)
            if code is None:
                code = compile(compile_function(cell.function[pin]), pin, "eval")
                cell.compiled[pin] = code
            results[pin] = eval(code, {"ONES": self.ones}, {"v": inputs}) & self.ones
            if store and pin in instance.pins:
                value[instance.pins[pin]] = results[pin]
        return results

    def fanout_nets(self, nets):
        """Nets in the combinational fan-out of the nets, themselves included."""
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                if self.kinds[name] != "logic":
                    continue
                instance = self.netlist.instances[name]
                for output in self.cells[instance.master].outputs():
                    if output in instance.pins:
                        stack.append(instance.pins[output])
        return seen

    def fanin(self, nets):
        """Combinational instances in the fan-in of the nets."""
        seen = set()
        stack = list(nets)
        visited = set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            source = self.driver.get(net)
            if not source or not source[0] or self.kinds[source[0]] != "logic":
                continue
            seen.add(source[0])
            instance = self.netlist.instances[source[0]]
            for pin in self.cells[instance.master].inputs():
                if pin in instance.pins:
                    stack.append(instance.pins[pin])
        return seen, visited


# ----------------------------------------------------------------------------
# Compared points
# ----------------------------------------------------------------------------


def unused_spare(design, instance, cell):
    """A spare cell whose outputs drive nothing, which no synthesized netlist has."""
    if not instance.name.startswith("spare_"):
        return False
    return not any(design.loads.get(instance.pins.get(pin)) for pin in cell.outputs())


def compared_pins(design, skip_ports):
    """Data pins of registers, clock gates and macros, and output ports."""
    points = {}
    for instance in design.netlist.instances.values():
        cell = design.cells[instance.master]
        kind = design.kinds[instance.name]
        if unused_spare(design, instance, cell):
            continue
        if kind == "state":
            if cell.clock_gate:
                pins = set(cell.inputs()) - cell.clock_pins
            else:
                pins = cell.state_pins - cell.clock_pins - {"SCD", "SCE"}
            for pin in pins:
                points[(instance.name, pin)] = instance.pins.get(pin)
        elif kind == "macro":
            for pin, net in instance.pins.items():
                base = pin_base(pin)
                if cell.direction.get(base) == "input" and base not in cell.clock_pins:
                    points[(instance.name, pin)] = net
    for port, net in design.output_ports.items():
        if not any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in skip_ports):
            points[("", port)] = net
    return points


# ----------------------------------------------------------------------------
# Rectification
# ----------------------------------------------------------------------------


class Rectifier:
    """Moves base pins onto logic copied from the new netlist.

    First, gates where the change begins are found: their inputs carry
    functions that the new netlist also has, their output does not, and
    one input taken from a net of the new logic makes the output a net of
    the new netlist. Those inputs are forced to the new nets. The pins
    that still differ then get a requirement (value, care) that is pushed
    from each gate's output to one input while a single input can meet
    it and every load of a net agrees. Where that stops, the pins are
    moved onto a copy of a new-netlist net that carries the value."""

    def __init__(self, base, eco, skip_ports, inverter, log):
        self.base = base
        self.eco = eco
        self.ones = base.ones
        self.inverter = inverter
        self.log = log
        self.base_points = compared_pins(base, skip_ports)
        self.eco_points = compared_pins(eco, skip_ports)
        missing = [key for key in self.base_points if key not in self.eco_points]
        if missing:
            raise SystemExit("compared points missing in the new netlist: %s" %
                             " ".join("%s/%s" % key for key in missing[:8]))
        self.new_points = [key for key in self.eco_points if key not in self.base_points]
        self.eco_signatures = set(eco.value.values())
        self.forced = {}
        self.forced_nets = {}
        self.cone_memo = {}
        self.origins = {}
        self.required = {}
        self.terminals = []
        self.changing = set()
        self.dead = set()

    def in_eco(self, signature):
        return signature in self.eco_signatures or (~signature & self.ones) in self.eco_signatures

    def differing(self):
        keys = []
        for key, net in self.base_points.items():
            eco_net = self.eco_points[key]
            if self.base.pin_value(*key) != self.eco.value.get(eco_net, 0):
                keys.append(key)
        return keys

    # ------------------------------------------------------------------
    # Where the change begins
    # ------------------------------------------------------------------
    def frontier(self):
        base = self.base
        eco = self.eco
        differing = self.differing()
        self.log("compared points %d, differing %d, new %d" %
                 (len(self.base_points), len(differing), len(self.new_points)))
        base_signatures = set(base.value.values())

        def in_base(signature):
            return signature in base_signatures or (~signature & self.ones) in base_signatures

        base_gates, _ = base.fanin([base.netlist.instances[name].pins.get(pin) if name
                                    else base.output_ports[pin] for name, pin in differing])
        eco_roots = [self.eco_points[key] for key in differing] + \
                    [self.eco_points[key] for key in self.new_points]
        eco_gates, eco_nets = eco.fanin([net for net in eco_roots if net])
        # Nets of the new logic: not in the base, and behind a register that
        # the base lacks where there is one
        new_registers = [name for name, pin in self.new_points]
        behind = eco.fanout_nets([eco.netlist.instances[name].pins[pin]
                                  for name in new_registers
                                  for pin in eco.cells[eco.netlist.instances[name].master].outputs()
                                  if pin in eco.netlist.instances[name].pins])
        new_nets = []
        for net in sorted(eco_nets):
            source = eco.driver.get(net)
            if not source or not source[0] or net not in eco.value:
                continue
            if in_base(eco.value[net]):
                continue
            if new_registers and net not in behind:
                continue
            new_nets.append(net)
        self.log("new-logic nets %d, base gates in the fan-in %d" % (len(new_nets), len(base_gates)))

        # A gate's candidates are the new nets read by a new-netlist gate
        # that also reads what one of its other inputs carries
        new_set = set(new_nets)
        by_signature = defaultdict(list)
        for net, signature in eco.value.items():
            by_signature[signature].append(net)
        readers = defaultdict(list)
        for name, instance in eco.netlist.instances.items():
            if eco.kinds[name] == "logic":
                for pin in eco.cells[instance.master].inputs():
                    if pin in instance.pins:
                        readers[instance.pins[pin]].append(name)

        def neighbours(signature):
            found = set()
            for match in by_signature.get(signature, []) + by_signature.get(~signature & self.ones, []):
                for reader in readers.get(match, []):
                    instance = eco.netlist.instances[reader]
                    for pin in eco.cells[instance.master].inputs():
                        net = instance.pins.get(pin)
                        if net in new_set:
                            found.add(net)
            return found

        candidates = []
        for name in sorted(base_gates):
            instance = base.netlist.instances[name]
            cell = base.cells[instance.master]
            outputs = [pin for pin in cell.outputs() if pin in instance.pins]
            if all(self.in_eco(base.value[instance.pins[pin]]) for pin in outputs):
                continue
            inputs = [pin for pin in cell.inputs() if pin in instance.pins]
            if len(inputs) < 2:
                continue
            if not all(self.in_eco(base.value.get(instance.pins[pin], 0)) for pin in inputs):
                continue
            found = []
            for pin in inputs:
                current = base.value.get(instance.pins[pin], 0)
                nets = set()
                for other in inputs:
                    if other != pin:
                        nets |= neighbours(base.value.get(instance.pins[other], 0))
                for net in sorted(nets):
                    for inverted in (False, True):
                        value = eco.value[net] ^ (self.ones if inverted else 0)
                        results = base.evaluate(instance, base.value, {pin: value}, store=False)
                        if not all(self.in_eco(results[output]) for output in outputs):
                            continue
                        if all(in_base(results[output]) for output in outputs):
                            continue
                        distance = bin(current ^ value).count("1")
                        found.append((distance, pin, net, inverted))
            for item in sorted(found):
                candidates.append((name,) + item[1:])
        self.log("gates where the change begins %d" % len(candidates))
        return candidates, len(differing)

    def cone(self, names):
        """Gates in the fan-out of the named gates, themselves included, in
        evaluation order."""
        base = self.base
        seen = set(names)
        stack = list(names)
        while stack:
            instance = base.netlist.instances[stack.pop()]
            for pin, net in self.outputs_of(instance):
                for load, load_pin in base.loads.get(net, []):
                    if load not in seen and base.kinds[load] == "logic":
                        seen.add(load)
                        stack.append(load)
        return sorted(seen, key=lambda name: self.position[name])

    def trial(self, forced, names):
        """Differing points with the pins in forced, after evaluating the
        fan-out of the named gates again. The values are restored."""
        base = self.base
        saved = {}
        previous = base.forced
        base.forced = forced
        for name in self.cone(names):
            instance = base.netlist.instances[name]
            for pin, net in self.outputs_of(instance):
                saved.setdefault(net, base.value.get(net))
            base.evaluate(instance, base.value)
        count = len(self.differing())
        base.value.update(saved)
        base.forced = previous
        return count

    def force(self, candidates, before, previous=()):
        """Keeps the candidates that together bring the most compared points
        to agree, one for each gate. In the first round each gate's first
        candidate that keeps its neighbourhood joins, and each is then
        dropped where the others do as well without it. Candidates forced in
        an earlier round stay. Any other candidate then joins where it
        brings more points to agree."""
        base = self.base
        self.position = {name: index for index, name in enumerate(base.sequence)}
        value = {}
        for candidate in candidates:
            name, pin, net, inverted = candidate
            value[candidate] = self.eco.value[net] ^ (self.ones if inverted else 0)

        # Nets close by that the new netlist also has, with and without the
        # candidate forced
        score = {}
        for candidate in candidates:
            name, pin = candidate[:2]
            near = self.cone([name])[:60]
            outputs = [net for gate in near if gate != name
                       for pin_name, net in self.outputs_of(base.netlist.instances[gate])]
            matched = sum(1 for net in outputs if self.in_eco(base.value.get(net, 0)))
            saved = {net: base.value.get(net) for net in outputs}
            held = base.forced
            base.forced = {(name, pin): value[candidate]}
            for gate in near:
                base.evaluate(base.netlist.instances[gate], base.value)
            after = sum(1 for net in outputs if self.in_eco(base.value.get(net, 0)))
            base.forced = held
            for gate in near:
                base.evaluate(base.netlist.instances[gate], base.value)
            base.value.update(saved)
            score[candidate] = after - matched

        def pins_of(chosen):
            return {candidate[:2]: value[candidate] for candidate in chosen}

        def count(chosen):
            return self.trial(pins_of(chosen), sorted(set(item[0] for item in chosen)))

        chosen = [candidate for candidate in candidates if candidate in previous]
        if not chosen:
            for candidate in candidates:
                if score[candidate] >= 0 and candidate[0] not in set(item[0] for item in chosen):
                    chosen.append(candidate)
            best = count(chosen)
            self.log("%d gates with a candidate, differing points %d against %d" %
                     (len(chosen), best, before))
            for candidate in list(chosen):
                trial = [item for item in chosen if item != candidate]
                result = count(trial)
                if result <= best:
                    chosen = trial
                    best = result
        else:
            best = count(chosen)
            self.log("%d forced before, differing points %d against %d" % (len(chosen), best, before))
        for candidate in sorted(candidates, key=lambda item: -score[item]):
            if candidate[0] in set(item[0] for item in chosen):
                continue
            trial = chosen + [candidate]
            result = count(trial)
            if result < best:
                chosen = trial
                best = result
        if best >= before:
            chosen = []
        self.chosen = chosen
        self.forced = pins_of(chosen)
        for name, pin, net, inverted in chosen:
            self.forced_nets[(name, pin)] = self.eco.fanin([net])[1]
        base.forced = self.forced
        for name in self.cone(sorted(set(item[0] for item in chosen))):
            base.evaluate(base.netlist.instances[name], base.value)
        self.log("forced %d pins, differing points %d" % (len(self.forced), len(self.differing())))
        for name, pin, net, inverted in chosen:
            self.log("  %s/%s from %s%s" % (name, pin, "inverted " if inverted else "", net))

    # ------------------------------------------------------------------
    # Requirements
    # ------------------------------------------------------------------
    def load_entries(self, net):
        current = self.base.value.get(net, 0)
        entries = []
        for load in self.base.loads.get(net, []):
            value, care = self.required.get(load, (current, self.ones))
            entries.append((load, value, care))
        return current, entries

    def merge(self, entries):
        value = 0
        care = 0
        for load, v, c in entries:
            if (value ^ v) & care & c:
                return None
            value |= v & c
            care |= c
        return value, care

    def origin_of(self, loads):
        found = set()
        for load in loads:
            found |= self.origins.get(load, set())
        return found

    def outputs_of(self, instance):
        cell = self.base.cells[instance.master]
        return [(pin, instance.pins[pin]) for pin in cell.outputs() if pin in instance.pins]

    def push(self, instance, wanted):
        """The input pin, with its requirement, that alone meets the
        requirements of every output, or None."""
        base = self.base
        cell = base.cells[instance.master]
        best = None
        for pin in cell.inputs():
            if pin not in instance.pins:
                continue
            low = base.evaluate(instance, base.value, {pin: 0}, store=False)
            high = base.evaluate(instance, base.value, {pin: self.ones}, store=False)
            need = 0
            care = 0
            feasible = True
            for output, (v, c) in wanted.items():
                sensitive = low[output] ^ high[output]
                if c & ~sensitive & (low[output] ^ v):
                    feasible = False
                    break
                x = ~(high[output] ^ v) & self.ones
                region = c & sensitive
                if (need ^ x) & care & region:
                    feasible = False
                    break
                need |= x & region
                care |= region
            if not feasible:
                continue
            current = base.pin_value(instance.name, pin)
            changed = bin((current ^ need) & care).count("1")
            if changed == 0:
                continue
            score = (0 if self.sources(need, care, first=True) else 1, changed, pin)
            if best is None or score < best[0]:
                best = (score, pin, need, care)
        if best is None:
            return None
        return best[1], best[2], best[3]

    def sources(self, value, care, first=False, allowed=None):
        """New-netlist nets that carry value on care, and whether inverted."""
        found = []
        for net in (allowed if allowed is not None else self.eco.value):
            signature = self.eco.value.get(net)
            if signature is None or net.startswith("1'b"):
                continue
            difference = (signature ^ value) & care
            if difference == 0:
                found.append((net, False))
            elif difference == care:
                found.append((net, True))
            if first and found:
                return found
        return found

    def run(self):
        base = self.base
        self.origins = {}
        for key in self.differing():
            self.required[key] = (self.eco.value.get(self.eco_points[key], 0), self.ones)
            self.origins[key] = {key}
        for key, value in self.forced.items():
            self.required[key] = (value, self.ones)
            self.origins[key] = {("forced",) + key}
        for name in reversed(base.sequence):
            instance = base.netlist.instances[name]
            wanted = {}
            for pin, net in self.outputs_of(instance):
                current, entries = self.load_entries(net)
                if not any((v ^ current) & c for load, v, c in entries):
                    continue
                merged = self.merge(entries)
                if merged is None:
                    self.split(net, current, entries)
                    continue
                wanted[pin] = merged
            if not wanted:
                continue
            for pin, net in self.outputs_of(instance):
                if pin not in wanted and base.loads.get(net):
                    wanted[pin] = (base.value.get(net, 0), self.ones)
            choice = self.push(instance, wanted)
            if choice is None:
                for pin, (v, c) in wanted.items():
                    loads = list(base.loads[instance.pins[pin]])
                    self.terminals.append((loads, v, c, self.origin_of(loads)))
                self.dead.add(name)
                for pin in base.cells[instance.master].inputs():
                    self.required[(name, pin)] = (0, 0)
                continue
            pin, need, care = choice
            self.required[(name, pin)] = (need, care)
            self.origins[(name, pin)] = self.origin_of(
                [load for output, net in self.outputs_of(instance) for load in base.loads.get(net, [])])
            for output, net in self.outputs_of(instance):
                self.changing.add(net)
        for net in sorted(base.loads):
            source = base.driver.get(net)
            if source and source[0] and base.kinds[source[0]] == "logic":
                continue
            current, entries = self.load_entries(net)
            if any((v ^ current) & c for load, v, c in entries):
                self.split(net, current, entries)
        self.log("pins to move in %d groups, gates whose output changes %d" %
                 (len(self.terminals), len(self.changing)))

    def split(self, net, current, entries):
        groups = []
        for load, v, c in entries:
            if not (v ^ current) & c:
                continue
            for group in groups:
                if not (group[1] ^ v) & group[2] & c:
                    group[0].append(load)
                    group[1] = (group[1] & group[2]) | (v & c)
                    group[2] |= c
                    break
            else:
                groups.append([[load], v & c, c])
        for loads, v, c in groups:
            self.terminals.append((loads, v, c, self.origin_of(loads)))

    # ------------------------------------------------------------------
    # Copies of new logic
    # ------------------------------------------------------------------
    def index_base(self):
        """Base nets that keep their value and lie outside the fan-out of
        any forced or moved pin, by signature."""
        base = self.base
        starts = set(self.changing)
        touched = set(name for name, pin in self.forced)
        for loads, value, care, origins in self.terminals:
            touched.update(name for name, pin in loads if name)
        for name in touched:
            if base.kinds.get(name) == "logic":
                starts.update(net for pin, net in self.outputs_of(base.netlist.instances[name]))
        affected = base.fanout_nets(starts)
        self.base_index = {}
        for net, signature in self.base.value.items():
            if net in affected or net.startswith("1'b"):
                continue
            source = self.base.driver.get(net)
            if source is None or (source[0] and source[0] in self.dead):
                continue
            self.base_index.setdefault(signature, []).append(net)
        self.cost_memo = {}

    def root(self, nets):
        """Of equal nets, one whose driver is no buffer."""
        for net in sorted(nets):
            source = self.base.driver.get(net)
            if not source[0] or self.base.kinds[source[0]] != "logic":
                return net
            instance = self.base.netlist.instances[source[0]]
            if not is_buffer(self.base.cells[instance.master]):
                return net
        return sorted(nets)[0]

    def base_match(self, eco_net):
        if eco_net in ("1'b0", "1'b1"):
            return eco_net, False
        signature = self.eco.value.get(eco_net)
        nets = self.base_index.get(signature)
        if nets:
            return self.root(nets), False
        nets = self.base_index.get(~signature & self.ones)
        if nets:
            return self.root(nets), True
        return None, False

    def copy_cost(self, eco_net, depth=0):
        if eco_net in self.cost_memo:
            return self.cost_memo[eco_net]
        net, inverted = self.base_match(eco_net)
        if net is not None:
            cost = 1 if inverted else 0
        else:
            self.cost_memo[eco_net] = 10 ** 6
            source = self.eco.driver.get(eco_net)
            if source is None or not source[0] or depth > 300:
                cost = 10 ** 6
            else:
                instance = self.eco.netlist.instances[source[0]]
                kind = self.eco.kinds[instance.name]
                cost = 1
                if kind == "logic":
                    for pin in self.eco.cells[instance.master].inputs():
                        if pin in instance.pins:
                            cost += self.copy_cost(instance.pins[pin], depth + 1)
                elif kind == "macro" or instance.name in self.base.netlist.instances:
                    cost = 10 ** 6 if kind != "logic" else cost
        self.cost_memo[eco_net] = cost
        return cost

    def resolve(self):
        self.index_base()
        self.cells_added = []
        self.built = {}
        self.moves = []
        self.counter = 0
        for loads, value, care, origins in self.terminals:
            found = self.sources(value, care, allowed=self.cone_of(origins))
            if not found:
                where = ", ".join("%s/%s" % load for load in loads[:4])
                raise SystemExit("no net of the new netlist serves %s" % where)
            net, inverted = min(found, key=lambda item: (self.copy_cost(item[0]) + item[1], item[0]))
            source = self.build(net, inverted)
            for load in loads:
                if not load[0]:
                    raise SystemExit("output port %s would move to new logic" % load[1])
                self.moves.append((load, source))
        for name, pin in self.new_points:
            instance = self.eco.netlist.instances[name]
            for output in self.eco.cells[instance.master].outputs():
                if output in instance.pins:
                    self.build(instance.pins[output])
        self.log("new cells %d, moved pins %d" % (len(self.cells_added), len(self.moves)))

    def cone_of(self, origins):
        """New-netlist nets behind the compared points or forced pins that a
        requirement serves."""
        nets = set()
        for origin in origins:
            if origin[0] == "forced":
                nets.update(self.forced_nets[origin[1:]])
                continue
            if origin not in self.cone_memo:
                gates, visited = self.eco.fanin([self.eco_points[origin]])
                self.cone_memo[origin] = visited
            nets |= self.cone_memo[origin]
        return sorted(nets)

    def new_name(self, prefix):
        self.counter += 1
        return "%s_%d" % (prefix, self.counter)

    def build(self, eco_net, inverted=False):
        """Base-side net that carries eco_net, or its complement."""
        if inverted:
            key = ("inverted", eco_net)
            if key not in self.built:
                source = self.build(eco_net)
                name = self.new_name("eco")
                output = self.new_name("eco_net")
                self.cells_added.append((name, self.inverter, {"A": source, "Y": output}, None, ""))
                self.built[key] = output
            return self.built[key]
        if eco_net in self.built:
            return self.built[eco_net]
        net, net_inverted = self.base_match(eco_net)
        if net is not None and not net_inverted:
            self.built[eco_net] = net
            return net
        if net is not None:
            name = self.new_name("eco")
            output = self.new_name("eco_net")
            self.built[eco_net] = output
            self.cells_added.append((name, self.inverter, {"A": net, "Y": output}, None, ""))
            return output
        source = self.eco.driver.get(eco_net)
        if source is None or not source[0]:
            raise SystemExit("net %s of the new netlist has no driver to copy" % eco_net)
        instance = self.eco.netlist.instances[source[0]]
        cell = self.eco.cells[instance.master]
        kind = self.eco.kinds[instance.name]
        if kind == "macro" or (kind == "state" and instance.name in self.base.netlist.instances):
            raise SystemExit("%s of the new netlist has no match in the base" % eco_net)
        name = instance.name if kind == "state" else self.new_name("eco")
        pins = {}
        for output in cell.outputs():
            if output in instance.pins:
                pins[output] = self.new_name("eco_net")
                self.built[instance.pins[output]] = pins[output]
        clock = None
        for pin in cell.inputs():
            if pin not in instance.pins:
                continue
            if pin in cell.clock_pins:
                source = self.eco.driver.get(instance.pins[pin])
                if not source or source[0]:
                    raise SystemExit("the clock of %s comes from no port" % instance.name)
                clock = (pin, source[1])
                continue
            pins[pin] = self.build(instance.pins[pin])
        self.cells_added.append((name, instance.master, pins, clock, instance.name))
        return self.built[eco_net]

    # ------------------------------------------------------------------
    # Dead gates
    # ------------------------------------------------------------------
    def sweep(self):
        """Base gates whose outputs lose every load."""
        base = self.base
        moved = set(load for load, net in self.moves)
        loads = {}
        for net, pins in base.loads.items():
            loads[net] = set(pin for pin in pins if pin not in moved)
        for name, master, pins, clock, origin in self.cells_added:
            for pin, net in pins.items():
                if net in loads:
                    loads[net].add((name, pin))
        for load, net in self.moves:
            if net in loads:
                loads[net].add(load)
        removed = []
        queue = []
        for load in moved:
            queue.append(base.netlist.instances[load[0]].pins[load[1]])
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or loads.get(net):
                continue
            if net in base.output_ports.values():
                continue
            source = base.driver.get(net)
            if not source or not source[0] or base.kinds[source[0]] != "logic":
                continue
            instance = base.netlist.instances[source[0]]
            if any(loads.get(other) for pin, other in self.outputs_of(instance)):
                continue
            seen.add(net)
            removed.append(instance.name)
            for pin in base.cells[instance.master].inputs():
                other = instance.pins.get(pin)
                if other is not None and other in loads:
                    loads[other].discard((instance.name, pin))
                    queue.append(other)
        self.removed = sorted(set(removed))
        self.log("dead gates %d" % len(self.removed))


# ----------------------------------------------------------------------------
# Patched netlist
# ----------------------------------------------------------------------------


def patched_netlist(base, rectifier):
    netlist = Netlist()
    netlist.name = base.netlist.name
    netlist.ports = dict(base.netlist.ports)
    netlist.buses = dict(base.netlist.buses)
    removed = set(rectifier.removed)
    for name, instance in base.netlist.instances.items():
        if name in removed:
            continue
        copy = Instance(name, instance.master)
        copy.pins = dict(instance.pins)
        netlist.instances[name] = copy
    for (name, pin), net in rectifier.moves:
        netlist.instances[name].pins[pin] = net
    for name, master, pins, clock, origin in rectifier.cells_added:
        instance = Instance(name, master)
        instance.pins = dict(pins)
        if clock:
            instance.pins[clock[0]] = clock[1]
        netlist.instances[name] = instance
    return netlist


def verify(cells, base_netlist, eco_netlist, rectifier, constants, skip_ports, patterns, log):
    """Compared points of the patched base against the new netlist. Returns
    the bit positions where any differs."""
    base = Design(base_netlist, cells)
    patched = Design(patched_netlist(base, rectifier), cells)
    patched.simulate(patterns, constants)
    eco = Design(eco_netlist, cells)
    eco.simulate(patterns, constants)
    ours = compared_pins(patched, skip_ports)
    theirs = compared_pins(eco, skip_ports)
    wrong = []
    positions = 0
    for key, net in theirs.items():
        if key not in ours:
            wrong.append((key, "missing"))
            continue
        difference = patched.value.get(ours[key], 0) ^ eco.value.get(net, 0)
        if difference:
            wrong.append((key, "differs in %d patterns" % bin(difference).count("1")))
            positions |= difference
    log("check on fresh patterns (seed %d): %d compared points, %d differ" %
        (patterns.seed, len(theirs), len(wrong)))
    for key, what in wrong[:12]:
        log("  %s/%s %s" % (key[0], key[1], what))
    text = format(positions, "b")[::-1] if positions else ""
    return [index for index, bit in enumerate(text) if bit == "1"][:4096]


# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------


def tcl_word(text):
    if re.fullmatch(r"[\w.\[\]$:/\\-]+", text) and "[" not in text and "]" not in text:
        return text
    return "{%s}" % text


def buffer_families(base, nets):
    """For each base net, the nets that carry it through plain buffers: its
    buffer tree from the root down, delay cells left out."""
    def plain(instance):
        return (base.kinds[instance.name] == "logic" and is_buffer(base.cells[instance.master]) and
                not re.search(r"__(dly|clkdly)", instance.master))

    families = {}
    for net in nets:
        root = net
        for _ in range(64):
            source = base.driver.get(root)
            if not source or not source[0] or not plain(base.netlist.instances[source[0]]):
                break
            instance = base.netlist.instances[source[0]]
            root = instance.pins[base.cells[instance.master].inputs()[0]]
        family = []
        stack = [root]
        while stack:
            current = stack.pop()
            family.append(current)
            for name, pin in base.loads.get(current, []):
                instance = base.netlist.instances[name]
                if plain(instance):
                    output = base.cells[instance.master].outputs()[0]
                    if output in instance.pins:
                        stack.append(instance.pins[output])
        if len(family) > 1:
            families[net] = sorted(family)
    return families


def write_edits(path, rectifier, header):
    lines = [
        "# " + "=" * 76,
        "# %s : change order edits, generated" % path.split("/")[-1],
        "# " + "=" * 76,
        "",
    ]
    lines += ["# %s" % line for line in header]
    lines.append("")
    lines.append("# New cells: name, master, clock port or -, then pin and net pairs")
    lines.append("set eco_cells {")
    for name, master, pins, clock, origin in rectifier.cells_added:
        pairs = " ".join("%s %s" % (pin, tcl_word(net)) for pin, net in sorted(pins.items()))
        clock_text = "%s %s" % clock if clock else "- -"
        lines.append("  {%s %s %s {%s}}" % (tcl_word(name), master, clock_text, pairs))
    lines.append("}")
    lines.append("")
    lines.append("# Base pins moved to another net: instance, pin, net")
    lines.append("set eco_moves {")
    for (name, pin), net in rectifier.moves:
        lines.append("  {%s %s %s}" % (tcl_word(name), pin, tcl_word(net)))
    lines.append("}")
    lines.append("")
    used = set()
    for name, master, pins, clock, origin in rectifier.cells_added:
        for pin, net in pins.items():
            if net in rectifier.base.driver and net not in ("1'b0", "1'b1"):
                used.add(net)
    lines.append("# Base nets read by new cells, with the nets of the same buffer tree")
    lines.append("set eco_equivalent {")
    for net, family in sorted(buffer_families(rectifier.base, sorted(used)).items()):
        lines.append("  %s {%s}" % (tcl_word(net), " ".join(tcl_word(item) for item in family)))
    lines.append("}")
    lines.append("")
    lines.append("# Base gates left without loads")
    lines.append("set eco_removed {")
    for name in rectifier.removed:
        lines.append("  %s" % tcl_word(name))
    lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the base layout")
    parser.add_argument("--eco", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--hold", nargs="*", default=[], help="PORT=0 or PORT=1")
    parser.add_argument("--skip-ports", nargs="*", default=[])
    parser.add_argument("--inverter", default="sky130_fd_sc_hd__inv_1")
    parser.add_argument("--words", type=int, default=4, help="16384-bit words of patterns")
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    messages = []

    def log(text):
        print(text, flush=True)
        messages.append(text)

    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    constants = {}
    for item in args.hold:
        port, level = item.split("=")
        constants[port] = int(level)

    base_netlist = read_verilog(args.base)
    eco_netlist = read_verilog(args.eco)
    log("base %d cells, new netlist %d cells" % (len(base_netlist.instances), len(eco_netlist.instances)))

    # Rounds of rectification. A round whose patch differs from the new
    # netlist on fresh patterns gives those patterns to the next round.
    patterns = Patterns(args.words, 1)
    previous = set()
    for round in range(1, args.rounds + 1):
        base = Design(read_verilog(args.base), cells)
        eco = Design(eco_netlist, cells)
        base.simulate(patterns, constants)
        eco.simulate(patterns, constants)
        log("round %d on %d patterns" % (round, patterns.width))
        rectifier = Rectifier(base, eco, args.skip_ports, args.inverter, log)
        candidates, differing = rectifier.frontier()
        rectifier.force(candidates, differing, previous)
        previous = set(rectifier.chosen)
        rectifier.run()
        rectifier.resolve()
        rectifier.sweep()
        fresh = Patterns(args.words, 100 + round)
        positions = verify(cells, base_netlist, read_verilog(args.eco), rectifier, constants,
                           args.skip_ports, fresh, log)
        if not positions:
            break
        patterns.add_counterexamples(fresh, positions)
    else:
        write_edits(args.out + ".failed", rectifier, messages)
        sys.exit("the patched netlist still differs from the new netlist")

    # A last check on patterns that no round has seen
    if verify(cells, base_netlist, read_verilog(args.eco), rectifier, constants, args.skip_ports,
              Patterns(args.words * 2, 999), log):
        write_edits(args.out + ".failed", rectifier, messages)
        sys.exit("the patched netlist differs from the new netlist on the last check")
    write_edits(args.out, rectifier, messages)


if __name__ == "__main__":
    main()
