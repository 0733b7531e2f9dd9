# ============================================================================
# run_cases.py : spare-cell edit lists on small netlists
# ============================================================================

import argparse
import json
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CASES_DIR = os.path.join(os.path.dirname(HERE), "cases")
SCRIPT = os.path.join(HERE, "..", "..", "flow", "metal_patch.py")


def run(case, out, options, liberty):
    folder = os.path.join(CASES_DIR, "metal_" + case)
    command = [sys.executable, SCRIPT, "--base", os.path.join(folder, "base.v"),
               "--base-def", os.path.join(folder, "base.def"), "--new", os.path.join(folder, "new.v"),
               "--liberty", liberty, "--words", "2", "--out", out, "--log", out + ".log"] + options
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def load(path):
    if not os.path.exists(path):
        return None
    with open(path) as handle:
        return json.load(handle)


# ----------------------------------------------------------------------------
# Expectations
# ----------------------------------------------------------------------------


def d_cone(edits, flop):
    """Spare cells behind the flop's D, and the nets that they take."""
    drivers = {}
    for cell in edits["cells"]:
        for pin, net in cell["connect"].items():
            if pin in ("X", "Y"):
                drivers[net] = cell
    cells = []
    inputs = set()
    stack = [flop["connect"].get("D")]
    while stack:
        cell = drivers.get(stack.pop())
        if cell is None or cell in cells:
            continue
        cells.append(cell)
        for pin, net in cell["connect"].items():
            if pin not in ("X", "Y"):
                inputs.add(net)
                stack.append(net)
    return cells, inputs


def reset_in_data(code, text, edits, register, endpoint):
    """Spare flop of cluster 0 with RESET_B on the high tie and the reset
    taken by a spare gate in front of D."""
    if code != 0 or edits is None:
        return None, ["exit %d, no edit list" % code]
    faults = []
    cells = {cell["inst"]: cell for cell in edits["cells"]}
    flop = cells.get("spare_0_dff_0")
    if flop is None:
        return None, ["spare_0_dff_0 not used: %s" % sorted(cells)]
    tie = "spare_0_hi"
    if flop["connect"].get("RESET_B") != tie:
        faults.append("flop RESET_B on %s, not %s" % (flop["connect"].get("RESET_B"), tie))
    gates, inputs = d_cone(edits, flop)
    if not gates:
        faults.append("D of the flop not driven by a spare gate")
    if "rst_n" not in inputs:
        faults.append("rst_n reaches no spare gate in front of D")
    if any(not name.startswith("spare_0_") for name in cells):
        faults.append("spares outside the near cluster: %s" % sorted(cells))
    if edits["summary"].get("reset_in_d") != [register]:
        faults.append("summary names %s with the reset in D" % edits["summary"].get("reset_in_d"))
    if "new register %s reaches %s" % (register, endpoint) not in text:
        faults.append("no line naming %s and %s" % (register, endpoint))
    return flop, faults


def flop_edits(code, text, edits):
    """New register on the spare flop of the near cluster, in the chain.
    Its output reaches the output port y, so its reset goes into D."""
    flop, faults = reset_in_data(code, text, edits, "pair_q", "port y")
    if flop is None:
        return faults
    connect = flop["connect"]
    expected = {"SCE": "scan_en", "SCD": "q1"}
    for pin, net in expected.items():
        if connect.get(pin) != net:
            faults.append("flop %s on %s, not %s" % (pin, connect.get(pin), net))
    q = connect.get("Q")
    rewires = {(item["inst"], item["pin"]): item for item in edits["rewire"]}
    if rewires.get(("f2", "SCD"), {}).get("to") != q or rewires[("f2", "SCD")]["from"] != "q1":
        faults.append("f2/SCD not moved from q1 to the spare's Q")
    if rewires.get(("g3", "B"), {}).get("to") != q:
        faults.append("g3/B not moved to the spare's Q")
    if not all(net.startswith("metal_") for net in edits["new_nets"]):
        faults.append("new net names %s" % edits["new_nets"])
    for net in ("q1", "rst_n", "scan_en", q):
        if net not in edits["changed_nets"]:
            faults.append("%s missing from changed_nets" % net)
    if "scan chain scan_in: 4 flops, 3 before, spares spare_0_dff_0" not in text:
        faults.append("chain not reported with the spare")
    return faults


def reset_gate_edits(code, text, edits):
    """New register before a gate enable: reset in D, and the enable's
    and2 takes the spare's Q."""
    flop, faults = reset_in_data(code, text, edits, "hold_q", "u_gate/GATE")
    if flop is None:
        return faults
    rewires = {(item["inst"], item["pin"]): item for item in edits["rewire"]}
    if rewires.get(("ge", "B"), {}).get("to") != flop["connect"].get("Q"):
        faults.append("ge/B not moved to the spare's Q")
    return faults


def reset_kept_edits(code, text, edits):
    """New register before another register only: the asynchronous clear
    stays."""
    if code != 0 or edits is None:
        return ["exit %d, no edit list" % code]
    faults = []
    cells = {cell["inst"]: cell for cell in edits["cells"]}
    reset = cells.get("spare_0_dff_0", {}).get("connect", {}).get("RESET_B")
    if reset != "rst_n":
        faults.append("flop RESET_B on %s, not rst_n" % reset)
    if edits["summary"].get("reset_in_d"):
        faults.append("summary names %s with the reset in D" % edits["summary"]["reset_in_d"])
    return faults


def gate_edits(code, text, edits):
    """A two-cell implementation on cluster 0."""
    if code != 0 or edits is None:
        return ["exit %d, no edit list" % code]
    faults = []
    kinds = sorted(edits["summary"]["kinds"])
    if len(kinds) != 2 or len(edits["cells"]) != 2:
        faults.append("%d spare cells, not 2: %s" % (len(edits["cells"]), kinds))
    if any(not cell["inst"].startswith("spare_0_") for cell in edits["cells"]):
        faults.append("spares outside cluster 0")
    if [(item["inst"], item["pin"], item["from"]) for item in edits["rewire"]] != [("g2", "A", "n1")]:
        faults.append("rewires %s" % edits["rewire"])
    return faults


def best_gate_edits(code, text, edits):
    """The best-cost gate's GATE pin on a spare gate of cluster 0 that
    takes the old enable and the new term."""
    if code != 0 or edits is None:
        return ["exit %d, no edit list" % code]
    faults = []
    gate = "u_tracker.u_best_gate.u_cell"
    moves = [(item["inst"], item["pin"], item["from"]) for item in edits["rewire"]]
    if moves != [(gate, "GATE", "u_tracker.best_load")]:
        return ["rewires %s" % edits["rewire"]]
    enable = edits["rewire"][0]["to"]
    drivers = [cell for cell in edits["cells"] if enable in
               [net for pin, net in cell["connect"].items() if pin in ("X", "Y")]]
    if len(drivers) != 1 or not drivers[0]["inst"].startswith("spare_0_"):
        faults.append("new enable %s not driven by one spare of cluster 0" % enable)
    taken = set(net for cell in edits["cells"] for pin, net in cell["connect"].items() if pin not in ("X", "Y"))
    for net in ("u_tracker.best_load", "u_tracker.frozen"):
        if net not in taken:
            faults.append("%s is an input of no spare" % net)
    if "changed endpoints 1\n  %s/GATE differs" % gate not in text:
        faults.append("the gate enable is not the one changed endpoint")
    return faults


def split_tree_edits(code, text, edits):
    """Input s reaches both changed outputs through a buffer and two
    inverters, and a third output keeps s. The three sinks behind the
    chain move to t together, from the nets they stand on."""
    if code != 0 or edits is None:
        return ["exit %d, no edit list" % code]
    moves = sorted((item["inst"], item["pin"], item["from"], item["to"]) for item in edits["rewire"])
    expected = [("g1", "A", "n1", "t"), ("g2", "A1", "n1", "t"), ("g2", "B1", "n2", "t")]
    if moves != expected:
        return ["rewires %s, not %s" % (moves, expected)]
    return []


def fails_with(message):
    def expectation(code, text, edits):
        faults = []
        if code == 0:
            faults.append("exit 0")
        if edits is not None:
            faults.append("edit list written")
        if message not in text:
            faults.append("no line with '%s'" % message)
        return faults
    return expectation


CASES = [
    ("flop", "flop", [], flop_edits),
    ("flop-drop-logic", "flop", ["--drop-rewire", "0", "--rounds", "1"],
     fails_with("the patched base differs from the new netlist")),
    ("flop-drop-chain", "flop", ["--drop-rewire", "1", "--rounds", "1"],
     fails_with("scan chain fault: scan_in")),
    ("gates", "gates", [], gate_edits),
    ("gates-reach", "gates", ["--reach", "20"], fails_with("beyond the reach of 20.0 um")),
    ("gates-one-cell", "gates", ["--max-cells", "1"], fails_with("no substitution point")),
    ("reset-gate", "reset_gate", [], reset_gate_edits),
    ("reset-far", "reset_far", [],
     fails_with("stopped: new register hold_q reaches u_gate/GATE, so its reset goes into D through a spare gate, "
                "and no spare cluster within the reach of 150.0 um")),
    ("reset-kept", "reset_kept", [], reset_kept_edits),
    ("best-gate", "best_gate", [], best_gate_edits),
    ("split-tree", "split_tree", [], split_tree_edits),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="folder for edit lists and logs")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    passed = 0
    failed = 0
    for name, case, options, expectation in CASES:
        out = os.path.join(args.out, name + ".json")
        code, text = run(case, out, options, args.liberty)
        faults = expectation(code, text, load(out))
        if faults:
            failed += 1
            print("FAIL %s: %s" % (name, "; ".join(faults)))
        else:
            passed += 1
            print("PASS %s" % name)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
