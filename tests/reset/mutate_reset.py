#!/usr/bin/env python3
# ============================================================================
# mutate_reset.py : RTL copies with one reset path broken
# ============================================================================
"""Write a copy of the RTL folder with one mutant applied.

    mutate_reset.py --list            names of the mutants
    mutate_reset.py NAME SOURCE COPY  copy SOURCE to COPY and apply NAME
"""

import sys
from pathlib import Path

# mutate.py stands beside mutate_gates.py
sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "power"))
import mutate


def hold(name, value):
    """A flop that keeps its value in reset once it is known, so that the
    power-up reset still clears it and only later resets are lost."""
    return f"{name} <= (^{name} === 1'bx) ? {value} : {name};"


# File, text found exactly once, new text
MUTANTS = {
    # Select and valid flops
    "select_run": (
        "me_regs.sv",
        "if (!rst_n) begin\n      run    <= 1'b0;",
        "if (!rst_n) begin\n      " + hold("run", "1'b0"),
    ),
    "select_fill_entry": (
        "me_fill.sv",
        "entry_valid   <= 2'b00;",
        hold("entry_valid", "2'b00"),
    ),
    "select_fetch_valid": (
        "me_core_fetch.sv",
        "fetch_pc <= '0;\n      arriving <= 1'b0;\n    end else if (!run) begin",
        "fetch_pc <= '0;\n      " + hold("arriving", "1'b0") + "\n    end else if (!run) begin",
    ),
    "select_load_valid": (
        "me_core.sv",
        "if (!rst_n) begin\n      ex_valid <= 1'b0;",
        "if (!rst_n) begin\n      " + hold("ex_valid", "1'b0"),
    ),
    "select_reference_valid": (
        "me_ref_addr.sv",
        "if (!rst_n) begin\n      s1_valid_q <= 1'b0;",
        "if (!rst_n) begin\n      " + hold("s1_valid_q", "1'b0"),
    ),

    # Flops behind gate enables
    "enable_fill_slot": (
        "me_fill.sv",
        "write_slot    <= 1'b0;",
        hold("write_slot", "1'b0"),
    ),
    "enable_result_slot": (
        "me_result.sv",
        "queue_write <= 2'd0;",
        hold("queue_write", "2'd0"),
    ),
    "enable_aligner": (
        "me_ref_addr.sv",
        "s2_valid_q <= 1'b0;\n      s3_valid   <= 1'b0;\n      s4_valid   <= 1'b0;\n"
        "      s5_valid   <= 1'b0;\n      s6_valid   <= 1'b0;\n    end else if (!run) begin",
        "s2_valid_q <= 1'b0;\n      " + hold("s3_valid", "1'b0") + "\n      s4_valid   <= 1'b0;\n"
        "      s5_valid   <= 1'b0;\n      s6_valid   <= 1'b0;\n    end else if (!run) begin",
    ),
    "enable_register_file": (
        "me_core.sv",
        "if (!rst_n) begin\n      wb_valid <= 1'b0;",
        "if (!rst_n) begin\n      " + hold("wb_valid", "1'b0"),
    ),
    "enable_minimum": (
        "me_tracker.sv",
        "commit_valid <= 1'b0;",
        hold("commit_valid", "1'b0"),
    ),

    # Reset terms of the gate enables
    "gate_lane_reset": (
        "me_sad_lane.sv",
        ".enable  (s6_valid | ~rst_n),",
        ".enable  (s6_valid),",
    ),
    "gate_best_reset": (
        "me_tracker.sv",
        ".enable  (best_clear || better || !rst_n),",
        ".enable  (best_clear || better),",
    ),

    # Terms of the result output register's enable
    "output_valid_0": ("me_result.sv", ".enable  (~res_valid | res_ready),", ".enable  (1'b0 | res_ready),"),
    "output_valid_1": ("me_result.sv", ".enable  (~res_valid | res_ready),", ".enable  (1'b1 | res_ready),"),
    "output_ready_0": ("me_result.sv", ".enable  (~res_valid | res_ready),", ".enable  (~res_valid | 1'b0),"),
    "output_ready_1": ("me_result.sv", ".enable  (~res_valid | res_ready),", ".enable  (~res_valid | 1'b1),"),

    # Port handshakes that take the reset with the rest of the core, and
    # state that the reset must clear or leave alone
    "fill_ready_reset_late": (
        "me_fill.sv",
        "if (!port_rst_n) begin\n      fill_ready <= 1'b0;",
        "if (!rst_n) begin\n      fill_ready <= 1'b0;",
    ),
    "res_valid_reset_late": (
        "me_result.sv",
        "if (!port_rst_n) begin\n      res_valid <= 1'b0;",
        "if (!rst_n) begin\n      res_valid <= 1'b0;",
    ),
    "blocks_kept": (
        "me_regs.sv",
        "blocks <= 32'd0;",
        hold("blocks", "32'd0"),
    ),
    "vector_written_in_reset": (
        "me_core.sv",
        "assign vrf_we0       = wb_valid && wb_is_vld;",
        "assign vrf_we0       = (wb_valid && wb_is_vld) || !rst_n;",
    ),
    "acknowledge_set_in_reset": (
        "me_regs.sv",
        "if (!rst_n) begin\n      ack_level <= 1'b0;",
        "if (!rst_n) begin\n      ack_level <= 1'b1;",
    ),

    # Fill writes cut from the third edge of the reset, a whole edge early,
    # and fill writes to data memory that write half a word there
    "fill_write_cut_early": (
        "me_fill.sv",
        "assign ref_write  = head_ref & (head_priority | ~ref_same);",
        "assign ref_write  = head_ref & (head_priority | ~ref_same) & port_rst_n;",
    ),
    "fill_write_half": (
        "me_fill.sv",
        "assign dmem0_wmask = core_dmem0_cs ? core_dmem0_wmask : 4'b1111;",
        "assign dmem0_wmask = core_dmem0_cs ? core_dmem0_wmask : {2'b11, {2{port_rst_n}}};",
    ),

    # Faults outside the reset, for the checks of the search and the result
    # port: the lanes never cleared, each word presented twice, RUN never set
    "lane_clear_ignored": (
        "me_sad_lane.sv",
        "acc <= {4'b0, row_sum_q};",
        "acc <= acc + {4'b0, row_sum_q};",
    ),
    "result_presented_twice": (
        "me_result.sv",
        "end else if (take) begin",
        "end else if (take & accepted) begin",
    ),
    "run_never_set": (
        "me_regs.sv",
        "run <= cap_wdata[0];",
        "run <= 1'b0;",
    ),
}


def apply(name, copy):
    if name not in MUTANTS:
        raise ValueError(f"unknown mutant {name}")
    file_name, old, new = MUTANTS[name]
    found = mutate.replace_once(copy / file_name, old, new)
    if found != 1:
        raise ValueError(f"{file_name}: text found {found} times")


def main():
    parser = mutate.parser(__doc__)
    arguments = parser.parse_args()

    if arguments.list:
        print(" ".join(MUTANTS))
        return 0
    return mutate.write_copy(parser, arguments, apply)


if __name__ == "__main__":
    sys.exit(main())
