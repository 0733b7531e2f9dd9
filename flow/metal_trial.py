# ============================================================================
# metal_trial.py : edit list taking a gate enable through spares
# ============================================================================

import argparse
import json
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from eco_patch import Design, read_liberty, read_verilog
from metal_patch import SPARE_CELL, SPARE_TIE, read_def

# The enable passes a spare nor2 and inverter, an OR whose second input
# stays on the cluster's low tie, so the logic is unchanged. A later term
# joins there, and the gating check at the gate times the new wiring.
KINDS = ("nor2", "inv")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final netlist of the base")
    parser.add_argument("--base-def", required=True, help="final DEF of the base, for positions")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--gate", required=True, help="clock gate instance whose enable is rewired")
    parser.add_argument("--reach", type=float, default=150.0, help="um from the pins' centroid")
    parser.add_argument("--out", required=True, help="edit list, JSON")
    args = parser.parse_args()

    if os.path.exists(args.out):
        os.remove(args.out)
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    design = Design(read_verilog(args.base), cells)
    places, ports = read_def(args.base_def)

    # Gate and the driver of its enable
    gate = design.netlist.instances.get(args.gate)
    if gate is None or not cells[gate.master].clock_gate:
        sys.exit("FAIL: %s is no clock gate of the base" % args.gate)
    pins = sorted(cells[gate.master].enable_pins)
    if len(pins) != 1 or pins[0] not in gate.pins:
        sys.exit("FAIL: %s has no single connected enable pin" % args.gate)
    enable_pin = pins[0]
    enable = gate.pins[enable_pin]
    source = design.driver.get(enable)
    if not source or not source[0]:
        sys.exit("FAIL: enable %s of %s has no driving cell" % (enable, args.gate))
    points = [places.get(args.gate), places.get(source[0])]
    if None in points:
        sys.exit("FAIL: no position for %s or %s" % (args.gate, source[0]))
    centroid = ((points[0][0] + points[1][0]) / 2, (points[0][1] + points[1][1]) / 2)

    # Clusters with an unused cell of each kind
    ties = {}
    free = {}
    for name, instance in design.netlist.instances.items():
        match = SPARE_TIE.fullmatch(name)
        if match:
            ties[match.group(1)] = (instance.pins.get("LO"), instance.pins.get("HI"))
            continue
        match = SPARE_CELL.fullmatch(name)
        if match and match.group(2) in KINDS:
            free.setdefault(match.group(1), {}).setdefault(match.group(2), []).append(name)
    best = None
    for cluster, kinds in free.items():
        if cluster not in ties:
            continue
        chosen = []
        for kind in KINDS:
            for name in sorted(kinds.get(kind, [])):
                instance = design.netlist.instances[name]
                cell = cells[instance.master]
                open_output = not any(pin in instance.pins for pin in cell.outputs())
                tied = all(instance.pins.get(pin) in ties[cluster] for pin in cell.inputs())
                if open_output and tied and name in places:
                    chosen.append(name)
                    break
        if len(chosen) != len(KINDS):
            continue
        distance = max(math.hypot(places[name][0] - centroid[0], places[name][1] - centroid[1])
                       for name in chosen)
        if best is None or distance < best[0]:
            best = (distance, cluster, chosen)
    if best is None:
        sys.exit("FAIL: no cluster holds an unused %s" % " and ".join(KINDS))
    distance, cluster, (nor_name, inverter_name) = best
    if distance > args.reach:
        sys.exit("FAIL: nearest cluster with %s is spare_%s at %.1f um, beyond the reach of %.1f um" %
                 (" and ".join(KINDS), cluster, distance, args.reach))

    # Edits
    low = ties[cluster][0]
    nor_cell = cells[design.netlist.instances[nor_name].master]
    inverter_cell = cells[design.netlist.instances[inverter_name].master]
    first, second = sorted(nor_cell.inputs())
    edits = {
        "cells": [
            {"inst": nor_name, "master": nor_cell.name,
             "connect": {first: enable, second: low, nor_cell.outputs()[0]: "metal_1"}},
            {"inst": inverter_name, "master": inverter_cell.name,
             "connect": {inverter_cell.inputs()[0]: "metal_1", inverter_cell.outputs()[0]: "metal_2"}},
        ],
        "new_nets": ["metal_1", "metal_2"],
        "rewire": [{"inst": args.gate, "pin": enable_pin, "from": enable, "to": "metal_2"}],
        "changed_nets": sorted([enable, low, "metal_1", "metal_2"]),
        "summary": {
            "base": args.base,
            "gate": args.gate,
            "enable": enable,
            "enable_driver": source[0],
            "clusters": ["spare_%s" % cluster],
            "distances_um": [round(distance, 2)],
            "reach_um": args.reach,
        },
    }
    with open(args.out, "w") as handle:
        json.dump(edits, handle, indent=2)
        handle.write("\n")
    print("%s/%s on %s, driven by %s" % (args.gate, enable_pin, enable, source[0]))
    print("spare_%s at %.1f um from the pins' centroid (%.2f, %.2f) um: %s, %s" %
          (cluster, distance, centroid[0], centroid[1], nor_name, inverter_name))
    print("edit list %s" % args.out)


if __name__ == "__main__":
    main()
