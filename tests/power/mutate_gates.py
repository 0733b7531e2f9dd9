#!/usr/bin/env python3
# ============================================================================
# mutate_gates.py : RTL copies with one clock gate enable stuck
# ============================================================================
"""Write a copy of the RTL folder with one mutant applied.

    mutate_gates.py --list            names of the gate mutants
    mutate_gates.py --cases           names of the case mutants
    mutate_gates.py --run NAME        the case run that a case mutant must fail
    mutate_gates.py NAME SOURCE COPY  copy SOURCE to COPY and apply NAME
"""

import re
import sys

import mutate

# Gate enables of the macro ports, reference reads and register groups:
# file, instance, port and the new expression, where {value} is the stuck
# level and {old} the original expression
GATES = {
    "ref_port0":     ("me_sram_256x32.sv",  "u_gate0",       "enable", "1'b{value}"),
    "ref_port1":     ("me_sram_256x32.sv",  "u_gate1",       "enable", "1'b{value}"),
    "mem_port0":     ("me_sram_512x32.sv",  "u_gate0",       "enable", "1'b{value}"),
    "mem_port1":     ("me_sram_512x32.sv",  "u_gate1",       "enable", "1'b{value}"),
    "bank0_read":    ("innsbruck_me.sv",    "u_bank",        "rd_cs",  "(bank == 0) ? 1'b{value} : ({old})"),
    "bank7_read":    ("innsbruck_me.sv",    "u_bank",        "rd_cs",  "(bank == 7) ? 1'b{value} : ({old})"),
    "capture":       ("me_ref_bank.sv",     "u_capture_gate", "enable", "1'b{value}"),
    "register":      ("me_core_regfile.sv", "u_gate",        "enable", "1'b{value}"),
    "register10":    ("me_core_regfile.sv", "u_gate",        "enable", "(index == 10) ? 1'b{value} : ({old})"),
    "lane_s4":       ("me_sad_lane.sv",     "u_gate_s4",     "enable", "1'b{value}"),
    "lane_s5":       ("me_sad_lane.sv",     "u_gate_s5",     "enable", "1'b{value}"),
    "lane_s6":       ("me_sad_lane.sv",     "u_gate_s6",     "enable", "1'b{value}"),
    "align":         ("me_align.sv",        "u_gate",        "enable", "1'b{value}"),
    "vrf_read":      ("me_vrf.sv",          "u_read_gate",   "enable", "1'b{value}"),
    "commit":        ("me_tracker.sv",      "u_commit_gate", "enable", "1'b{value}"),
    "minimum":       ("me_tracker.sv",      "u_min_gate",    "enable", "1'b{value}"),
    "best":          ("me_tracker.sv",      "u_best_gate",   "enable", "1'b{value}"),
    "result_entry":  ("me_result.sv",       "u_gate",        "enable", "1'b{value}"),
    "result_output": ("me_result.sv",       "u_output_gate", "enable", "1'b{value}"),
    "fill_entry":    ("me_fill.sv",         "u_gate",        "enable", "1'b{value}"),
}

# Bad inputs of the fill, register and reset cases: file, text, new text
# and the case run that must fail
CASES = {
    "fill_ready_late": ("me_fill.sv", "fill_ready <= ~(entry_valid_next[0] & entry_valid_next[1]);",
                        "fill_ready <= ~(entry_valid[0] & entry_valid[1]);", "fill_busy"),
    "param0_kept":     ("me_regs.sv", "param0 <= 32'd0;", "param0 <= param0;", "reg_reset"),
    "fill_kept":       ("me_fill.sv", "entry_valid   <= 2'b00;",
                        "entry_valid   <= (^entry_valid === 1'bx) ? 2'b00 : entry_valid;", "ref_reset"),
    "reg_bypass_held": ("me_reset_sync.sv", "assign rst_n_out = bypass | (~test_mode & last);",
                        "assign rst_n_out = bypass | ((THIRD_STAGE ? ~test_mode : 1'b1) & last);", "reset_bypass"),
}

# fill_kept clears the buffer at power-up alone, so that its words outlive
# every later core reset
# reg_bypass_held lets the register port's two stages hold their domain out
# of reset in test mode after rrst_n falls


def gate_names():
    return [f"{name}_{value}" for name in GATES for value in (1, 0)]


def closing(text, start):
    """Index of the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def replace_connection(text, instance, port, template, value):
    heads = [match for match in re.finditer(rf"\b{instance}\s*\(", text)]
    if len(heads) != 1:
        raise ValueError(f"instance {instance} found {len(heads)} times")
    body_start = heads[0].end() - 1
    body_end = closing(text, body_start)
    body = text[body_start:body_end]
    ports = list(re.finditer(rf"\.{port}\s*\(", body))
    if len(ports) != 1:
        raise ValueError(f"port {port} of {instance} found {len(ports)} times")
    open_at = body_start + ports[0].end() - 1
    close_at = closing(text, open_at)
    old = text[open_at + 1:close_at].strip()
    new = template.format(value=value, old=old)
    return text[:open_at + 1] + new + text[close_at:]


def apply(name, copy):
    if name in CASES:
        file_name, old, new, _ = CASES[name]
        found = mutate.replace_once(copy / file_name, old, new)
        if found != 1:
            raise ValueError(f"{file_name}: '{old}' found {found} times")
        return
    base, _, value = name.rpartition("_")
    if base not in GATES or value not in ("0", "1"):
        raise ValueError(f"unknown mutant {name}")
    file_name, instance, port, template = GATES[base]
    path = copy / file_name
    path.write_text(replace_connection(path.read_text(), instance, port, template, value))


def main():
    parser = mutate.parser(__doc__)
    parser.add_argument("--cases", action="store_true")
    parser.add_argument("--run", metavar="NAME")
    arguments = parser.parse_args()

    if arguments.list:
        print(" ".join(gate_names()))
        return 0
    if arguments.cases:
        print(" ".join(CASES))
        return 0
    if arguments.run:
        if arguments.run not in CASES:
            parser.error(f"unknown case mutant {arguments.run}")
        print(CASES[arguments.run][3])
        return 0
    return mutate.write_copy(parser, arguments, apply)


if __name__ == "__main__":
    sys.exit(main())
