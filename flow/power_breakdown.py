#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : workload power of a sign-off run by part
# ============================================================================

import argparse
import json
import re
import sys
import time
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.01
LIMITS = Path(__file__).resolve().parents[1] / "signoff" / "innsbruck_me.limits.toml"

FLOP = re.compile(r"__(dfxtp|dfrtp|dfstp|sdf|s?edf|dlx)")
GATE = re.compile(r"__s?dlclkp_")
BUFFER = re.compile(r"__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)")
PHYSICAL = re.compile(r"__(fill|decap|tapvpwrvgnd|diode)_")
MACRO = re.compile(r"sky130_sram_")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "COUT", "SUM", "HI", "LO"}
CLOCK_PINS = {"CLK", "CLK_N", "GATE", "GATE_N", "clk0", "clk1"}

# Netlist statements
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTIONS = re.compile(r"\s*(?:\.\w+\s*\([^()]*\)\s*(?:,\s*)?)*")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bdh][\dA-Fa-fxz_]+", re.I)

# Parts and their figures in report.json
FIGURES = {"macros": "macro_power_mw", "clock network": "clock_power_mw",
           "registers": "sequential_power_mw", "other logic": "combinational_power_mw"}

PORT_USE = {("g_bank[*]", 0): "fill writes", ("g_bank[*]", 1): "row reads",
            ("u_dmem", 0): "stores and fill writes", ("u_dmem", 1): "loads",
            ("u_imem", 0): "fill writes", ("u_imem", 1): "fetch"}

# Register groups, first match wins
REGISTER_GROUPS = [
    ("core register file", r"u_core\.u_regfile\."),
    ("core other", r"u_core\."),
    ("lane stage registers", r"g_lane\[\d+\]\."),
    ("aligner", r"u_align\."),
    ("vector register file", r"u_vrf\."),
    ("bank capture", r"g_bank\[\d+\]\.u_bank\."),
    ("tracker", r"u_tracker\."),
    ("result", r"u_result\."),
    ("fill", r"u_fill\."),
    ("register block", r"u_regs\."),
    ("register port", r"u_regport\."),
    ("other", r""),
]


class Failure(Exception):
    pass


def fail(message):
    raise Failure(message)


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------
def read_instances(path):
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the header is not that of the sign-off power table")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            instances[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path} line {number}: cannot read {line!r}")
    return instances


def read_activity(path):
    """Toggles per second and duty of each pin."""
    activity, trailer = {}, False
    setting = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = setting.fullmatch(line)

        # The file ends with the loop that applies the settings
        if line.startswith("foreach {objects setter}") or trailer and not match:
            trailer = True
            continue
        try:
            activity[match[1].replace("\\", "")] = (float(match[2]), float(match[3]))
        except (TypeError, ValueError):
            fail(f"{path} line {number}: cannot read {line!r}")
    return activity


def read_clock_energy(path):
    """Cell name and the energy in J of one transition at each clock pin."""
    text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
    cell = re.search(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text)
    load = re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*(pf|ff)\s*\)", text, re.I)
    if not (cell and load and re.search(r'voltage_unit\s*:\s*"1V"', text)):
        fail(f"{path}: no cell name, or units other than 1V and 1pF or 1fF")
    energy = {}
    for pin in re.finditer(r"\bpin\s*\(\s*(clk\d)\s*\)\s*\{", text):
        depth, end = 1, pin.end()
        while depth and end < len(text):
            depth += {"{": 1, "}": -1}.get(text[end], 0)
            end += 1
        block = text[pin.end():end]
        tables = re.findall(r"\b(?:rise|fall)_power\s*\(", block)
        values = re.findall(r"\b(?:rise|fall)_power\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*\"([^\"]+)\"\s*\)", block)

        # The timer weighs each table by the probability of its when state,
        # which drops out only when all tables hold the same energy
        if depth or not values or len(values) != len(tables) or len(set(values)) != 1:
            fail(f"{path}: the internal power of {pin[1]} is not one scalar energy")
        energy[pin[1]] = float(values[0]) * {"pf": 1e-12, "ff": 1e-15}[load[1].lower()]
    if set(energy) != {"clk0", "clk1"}:
        fail(f"{path}: expected clock pins clk0 and clk1, found {sorted(energy)}")
    return cell[1], energy


def read_netlist(path):
    """Cells of a flat netlist as {instance: (cell, {pin: [nets]})}."""
    statements = path.read_text().split(";")
    if statements.pop().strip() != "endmodule":
        fail(f"{path}: the netlist does not end with endmodule")
    cells, line = {}, 1
    for number, statement in enumerate(statements):
        words = statement.split(None, 1) or [""]
        instance = INSTANCE.fullmatch(statement.strip())
        pins = connections(instance[3]) if instance else None
        if number == 0 and words[0] == "module" or words[0] in ("input", "output", "inout", "wire"):
            pass
        elif pins is not None:
            cells[instance[2].lstrip("\\")] = (instance[1], pins)
        else:
            start = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
            fail(f"{path} line {start}: cannot read {statement.strip()[:60]!r}")
        line += statement.count("\n")
    return cells


def connections(text):
    if not CONNECTIONS.fullmatch(text):
        return None
    pins = {}
    for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", text):
        nets = [net.strip() for net in re.split(r"[{},]", value) if net.strip()]
        if not all(NET.fullmatch(net) for net in nets):
            return None
        pins[pin] = [net.lstrip("\\") for net in nets]
    return pins


# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------
def module_of(name):
    if "." not in name:
        return "top level"
    return re.sub(r"^g_(lane|bank)\[\d+\]", r"g_\1[*]", name).split(".")[0]


def clock_network(cells):
    """Clock cells from the clk and rclk ports, with the modules of their sinks."""
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUTS and not pin.startswith("dout"):
                for net in nets:
                    loads[net].append((name, pin))

    def follow(net):
        modules = set()
        for name, pin in loads[net]:
            cell, pins = cells[name]
            if BUFFER.search(cell) or GATE.search(cell) and pin == "CLK":
                outputs = [net for pin, nets in pins.items() if pin in OUTPUTS for net in nets]
                sinks[name] = set().union(*map(follow, outputs))
                modules |= sinks[name]
            elif pin in CLOCK_PINS and (FLOP.search(cell) or MACRO.match(cell)):
                modules.add(module_of(name))
            else:
                fail(f"the clock reaches pin {pin} of {name} ({cell}), which the breakdown does not follow")
        return modules

    sinks = {}
    for port in ("clk", "rclk"):
        if port not in loads:
            fail(f"the netlist has no port {port}")
        follow(port)
    return sinks


# ----------------------------------------------------------------------------
# Breakdown of one sign-off run
# ----------------------------------------------------------------------------
def check(folder, part, value, expected):
    if abs(value - expected) > TOLERANCE_MW:
        fail(f"{part}: the instances of {folder} give {value:.4f} mW and its report.json "
             f"{expected:.4f} mW, more than {TOLERANCE_MW} mW apart")


def tally(groups, label, milliwatts):
    groups.setdefault(label, [0, 0.0])
    groups[label][0] += 1
    groups[label][1] += milliwatts


def breakdown(folder, netlist, limits):
    instances = read_instances(folder / "power" / "instances.tsv")
    activity = read_activity(folder / "activity" / "activity.tcl")
    energy = dict(read_clock_energy(folder / "power" / f"macro{index}.lib") for index in (0, 1))
    figures = json.loads((folder / "report.json").read_text()).get("figures", {})
    if missing := [key for key in ["power_mw", *FIGURES.values()] if not isinstance(figures.get(key), (int, float))]:
        fail(f"{folder / 'report.json'} has no {', '.join(missing)}")

    # Fixed power of each macro copy. The sign-off adds it to the copy's
    # Liberty power after writing instances.tsv, so the table lacks it.
    fixed = tomllib.loads(limits.read_text()).get("power", {}).get("macro_mw", {})
    macros = sorted(name for name, row in instances.items() if MACRO.match(row[0]))
    for name in macros:
        if instances[name][0] not in fixed or instances[name][0] not in energy:
            fail(f"{instances[name][0]} has no power.macro_mw in {limits} or no Liberty in {folder / 'power'}")
    fixed_mw = sum(fixed[instances[name][0]] for name in macros)

    # Sum of the table
    mw = {name: row[4] * 1e3 for name, row in instances.items()}
    totals = {part: 0.0 for part in FIGURES} | {"total": sum(mw.values()) + fixed_mw}
    check(folder, "total", totals["total"], figures["power_mw"])

    # Parts
    cells = read_netlist(netlist)
    if unmatched := sorted(set(cells) ^ {name for name, row in instances.items() if not PHYSICAL.search(row[0])}):
        fail(f"{netlist} and the power table differ in {len(unmatched)} cells, for example {unmatched[0]}")
    sinks = clock_network(cells)
    part_of = {}
    for name, (cell, *_) in instances.items():
        part_of[name] = ("macros" if MACRO.match(cell) else "clock network" if name in sinks
                         else "registers" if FLOP.search(cell) else "other logic")
        totals[part_of[name]] += mw[name]
    totals["macros"] += fixed_mw
    for part, figure in FIGURES.items():
        check(folder, part, totals[part], figures[figure])
    result = {"figures": figures, "totals": totals, "fixed": fixed_mw, "liberty": sum(mw[name] for name in macros)}

    # Macro ports: each clock pin's energy at its own rate, the rest of the
    # internal and all switching power by dout toggles, and half the leakage
    result["ports"] = {}
    for name in macros:
        cell, internal, switching, leakage, total = instances[name]
        for pin in ("clk0", "clk1", "csb0", "csb1"):
            if f"{name}.{pin}" not in activity:
                fail(f"the activity file has no {name}.{pin}")
        clock = [energy[cell][f"clk{port}"] * activity[f"{name}.clk{port}"][0] for port in (0, 1)]
        toggles = [sum(value[0] for pin, value in activity.items() if pin.startswith(f"{name}.dout{port}["))
                   for port in (0, 1)]
        rest = internal - sum(clock) + switching
        if rest < -1e-9 or rest > 1e-9 and not sum(toggles):
            fail(f"{name}: the clock pins leave {rest * 1e3:.4f} mW of the instance, with dout toggles {toggles}")
        for port in (0, 1):
            if (module_of(name), port) not in PORT_USE:
                fail(f"{name}: no known use of its port {port}")
            share = rest * toggles[port] / sum(toggles) if sum(toggles) else 0.0
            result["ports"][name.removesuffix(".u_macro"), port] = {
                "use": PORT_USE[module_of(name), port], "rises": activity[f"{name}.clk{port}"][0] / 2,
                "active": 1 - activity[f"{name}.csb{port}"][1], "clock": clock[port] * 1e3, "dout": share * 1e3,
                "leakage": leakage / 2 * 1e3, "total": (clock[port] + share + leakage / 2) * 1e3}

    # Clock branches, then the gates by module
    result["clock"] = {}
    for name, modules in sinks.items():
        if GATE.search(instances[name][0]):
            tally(result["clock"], f"gates in {module_of(name)}", mw[name])
        else:
            tally(result["clock"], modules.pop() if len(modules) == 1 else "trunk", mw[name])

    # Registers by group
    result["registers"] = {label: [0, 0.0] for label, _ in REGISTER_GROUPS}
    for name in (name for name, part in part_of.items() if part == "registers"):
        label = next(label for label, pattern in REGISTER_GROUPS if re.match(pattern, name))
        tally(result["registers"], label, mw[name])

    # Other logic by module
    result["logic"] = {}
    for name in (name for name, part in part_of.items() if part == "other logic"):
        label = module_of(name)
        if PHYSICAL.search(instances[name][0]):
            label = "fill, tap and antenna cells"
        elif label == "top level" and BUFFER.search(instances[name][0]):
            label = "top level, buffers and inverters"
        tally(result["logic"], label, mw[name])
    return result


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------
def milliwatts(value, digits=3, sign=""):
    text = f"{value:{sign}.{digits}f}"
    return f"{0:.{digits}f}" if float(text) == 0 else text


def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header, *rows]) for column in range(len(header))]
    right = [column > 0 and bool(re.match(r"[-+\d]", str(value))) for column, value in enumerate(rows[0])]

    def line(row):
        return "  ".join(str(value).rjust(width) if flush else str(value).ljust(width)
                         for value, width, flush in zip(row, widths, right)).rstrip()

    rule = "  ".join("-" * width for width in widths)
    return "\n".join([title, "", line(header), rule, *map(line, rows)]) + "\n\n"


def counted(title, after, before, order=None):
    """Count and mW by label, with the run before and the difference if there is one."""
    labels = list({**after, **(before or {})})
    if order:
        labels.sort(key=order)
    sides = [side for side in (before, after) if side is not None]
    rows = []
    for label in [*labels, "total"]:
        if label == "total":
            values = [[sum(column) for column in zip(*side.values())] or [0, 0.0] for side in sides]
        else:
            values = [side.get(label, [0, 0.0]) for side in sides]
        row = [label, *(value[0] for value in values), *(milliwatts(value[1]) for value in values)]
        if before is not None:
            row.append(milliwatts(values[1][1] - values[0][1], sign="+"))
        rows.append(row)
    header = ["group", "cells", "mW"] if before is None else \
             ["group", "cells before", "cells after", "mW before", "mW after", "difference"]
    return table(title, header, rows)


def report(after, before=None):
    text = ""

    # Totals
    if before is None:
        rows = [[part, milliwatts(value), milliwatts(after["figures"][FIGURES.get(part, "power_mw")])]
                for part, value in after["totals"].items()]
        text += table(f"1. Workload power by part (instances against report.json, within {TOLERANCE_MW} mW: pass)",
                      ["part", "instances mW", "report.json mW"], rows)
    else:
        rows = [[part, milliwatts(before["totals"][part]), milliwatts(value),
                 milliwatts(value - before["totals"][part], sign="+")] for part, value in after["totals"].items()]
        text += table(f"1. Workload power by part (both runs match report.json within {TOLERANCE_MW} mW)",
                      ["part", "mW before", "mW after", "difference"], rows)
    text += (f"{'After the change, the' if before else 'The'} macros' part is their Liberty power "
             f"({after['liberty']:.3f} mW) and a fixed {after['fixed']:.3f} mW.\n"
             "The sign-off adds the fixed power to each copy from power.macro_mw of its limits\n"
             "configuration, so instances.tsv does not hold it.\n\n")

    # Macro ports
    rows = []
    for (instance, number), port in after["ports"].items():
        if before is None:
            rows.append([instance, number, port["use"], f"{port['rises'] / 1e6:.2f}M", f"{port['active']:.3f}",
                         milliwatts(port["clock"]), milliwatts(port["dout"], 4), milliwatts(port["leakage"], 4),
                         milliwatts(port["total"])])
            continue
        if (instance, number) not in before["ports"]:
            fail(f"the run before has no macro {instance}")
        old = before["ports"][instance, number]
        rows.append([instance, number, port["use"], f"{old['rises'] / 1e6:.2f}M", f"{port['rises'] / 1e6:.2f}M",
                     f"{old['active']:.3f}", f"{port['active']:.3f}", milliwatts(old["total"]),
                     milliwatts(port["total"]), milliwatts(port["total"] - old["total"], sign="+")])
    header = ["instance", "port", "serves", "rises/s", "cs active", "clock mW", "dout mW", "leak mW", "total mW"]
    if before is not None:
        header = ["instance", "port", "serves", "rises/s before", "rises/s after", "cs before", "cs after",
                  "mW before", "mW after", "difference"]
    text += table("2. Macro ports (Liberty power)", header, rows)
    text += ("A port's power is the Liberty energy of its clock pin at that pin's transition rate, its share\n"
             "of the macro's other internal and switching power by the toggles of its dout pins, and half of\n"
             "the leakage. The two ports add up to the macro's instance total.\n\n")

    # Clock, registers, other logic
    text += counted("3. Clock network by branch (buffers and inverters by the module of their sinks, then gates)",
                    after["clock"], before and before["clock"], lambda label: (label.startswith("gates"), label))
    text += counted("4. Registers by group", after["registers"], before and before["registers"])
    text += counted("5. Other logic by module", after["logic"], before and before["logic"],
                    lambda label: -after["logic"].get(label, [0, 0.0])[1])
    return text


def main():
    parser = argparse.ArgumentParser(description="Workload power of a sign-off run by part.")
    parser.add_argument("folder", type=Path, help="sign-off output folder")
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist of that layout")
    parser.add_argument("--limits", type=Path, default=LIMITS, help="sign-off configuration with power.macro_mw")
    parser.add_argument("--compare", type=Path, metavar="FOLDER", help="sign-off folder of the run before")
    parser.add_argument("--compare-netlist", type=Path, metavar="NETLIST", help="final netlist of the run before")
    parser.add_argument("--out", type=Path, help="file for the tables as well")
    arguments = parser.parse_args()
    if bool(arguments.compare) != bool(arguments.compare_netlist):
        parser.error("--compare and --compare-netlist go together")

    started = time.monotonic()
    try:
        before = arguments.compare and breakdown(arguments.compare, arguments.compare_netlist, arguments.limits)
        text = report(breakdown(arguments.folder, arguments.netlist, arguments.limits), before or None)
    except (Failure, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"power breakdown FAILED: {error}")
    print(text, end="")
    if arguments.out:
        arguments.out.parent.mkdir(parents=True, exist_ok=True)
        arguments.out.write_text(text)
    print(f"power breakdown of {arguments.folder} in {time.monotonic() - started:.1f} s", file=sys.stderr)


if __name__ == "__main__":
    main()
