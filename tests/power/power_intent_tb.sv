// ============================================================================
// power_intent_tb.sv : clock gating checks around the locked testbench
// ============================================================================

`timescale 1ns/1ps

`define DESIGN tb.dut

// The locked bench unless another one is named
`ifndef POWER_WRAPPED_BENCH
`define POWER_WRAPPED_BENCH innsbruck_me_tb
`endif

module power_intent_tb;

  import me_pkg::*;

  // The bench runs unchanged and picks its test from +test
  `POWER_WRAPPED_BENCH tb ();

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------
  // Twenty macro ports first, then the register groups
  localparam int PORTS    = 20;
  localparam int FILL     = PORTS;
  localparam int ENTRY    = FILL + 2;
  localparam int OUTPUT   = ENTRY + 3;
  localparam int COMMIT   = OUTPUT + 1;
  localparam int MINIMUM  = COMMIT + 1;
  localparam int BEST     = MINIMUM + 1;
  localparam int ALIGN    = BEST + 1;
  localparam int VRF_READ = ALIGN + 1;
  localparam int CAPTURE  = VRF_READ + 1;
  localparam int LANE     = CAPTURE + 8;
  localparam int REGISTER = LANE + 3 * LANES;

  // A design without the register group gates (release 1.2) is checked at
  // its macro ports alone
`ifdef POWER_PORTS_ONLY
  localparam int MONITORS = PORTS;
`else
  localparam int MONITORS = REGISTER + 31;
`endif

  localparam int REPORT_LIMIT = 4;

  logic clk;
  logic live;

  logic        monitor_clock    [MONITORS];
  logic        monitor_want     [MONITORS];
  logic        monitor_due      [MONITORS];
  string       monitor_name     [MONITORS];
  int unsigned monitor_edges    [MONITORS];
  int unsigned monitor_seen     [MONITORS];
  int unsigned monitor_pulses   [MONITORS];
  int unsigned monitor_expected [MONITORS];
  int unsigned monitor_wrong    [MONITORS];

  int unsigned live_cycles;
  int unsigned read_checks;
  int unsigned read_errors;
  int unsigned gate_errors;
  int unsigned reset_cycles;
  int unsigned reset_errors;

  // Groups that load in reset, and the result output register, which
  // loads whenever its port is empty
  bit          monitor_reset_open [MONITORS];

  logic core_reset;

  assign clk        = tb.clk;
  assign core_reset = `DESIGN.core_rst_n === 1'b0;

  // Checked from the edge after the one at which the first core reset took
  // effect, when every enable is known, to the end of the run. The flag is
  // set after the falling edge so that the pulses of that edge go unjudged.
  initial begin
    live = 1'b0;
    wait (core_reset);
    @(posedge clk);
    @(negedge clk);
    #1;
    live = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Macro ports
  // --------------------------------------------------------------------------
  // A port is selected when its csb pin is 0 ahead of the edge
  assign monitor_clock[0] = `DESIGN.u_imem.u_macro.clk0;
  assign monitor_want[0]  = `DESIGN.u_imem.u_macro.csb0 === 1'b0;
  assign monitor_clock[1] = `DESIGN.u_imem.u_macro.clk1;
  assign monitor_want[1]  = `DESIGN.u_imem.u_macro.csb1 === 1'b0;
  assign monitor_clock[2] = `DESIGN.u_dmem.u_macro.clk0;
  assign monitor_want[2]  = `DESIGN.u_dmem.u_macro.csb0 === 1'b0;
  assign monitor_clock[3] = `DESIGN.u_dmem.u_macro.clk1;
  assign monitor_want[3]  = `DESIGN.u_dmem.u_macro.csb1 === 1'b0;

  logic [7:0] bank_read;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_port
    assign monitor_clock[4 + 2 * bank] = `DESIGN.g_bank[bank].u_bank.u_sram.u_macro.clk0;
    assign monitor_want[4 + 2 * bank]  = `DESIGN.g_bank[bank].u_bank.u_sram.u_macro.csb0 === 1'b0;
    assign monitor_clock[5 + 2 * bank] = `DESIGN.g_bank[bank].u_bank.u_sram.u_macro.clk1;
    assign monitor_want[5 + 2 * bank]  = `DESIGN.g_bank[bank].u_bank.u_sram.u_macro.csb1 === 1'b0;
    assign bank_read[bank]             = monitor_want[5 + 2 * bank];
  end

  initial begin
    monitor_name[0] = "u_imem port 0";
    monitor_name[1] = "u_imem port 1";
    monitor_name[2] = "u_dmem port 0";
    monitor_name[3] = "u_dmem port 1";
    for (int bank = 0; bank < 8; bank++) begin
      monitor_name[4 + 2 * bank] = $sformatf("g_bank[%0d] port 0", bank);
      monitor_name[5 + 2 * bank] = $sformatf("g_bank[%0d] port 1", bank);
    end
  end

  // --------------------------------------------------------------------------
  // Stage flags of the SAD pipeline
  // --------------------------------------------------------------------------
  logic       run;
  logic       s3_valid;
  logic [4:0] s3_offset;
  logic       s4_valid;
  logic       s5_valid;
  logic       s6_valid;
  logic       s6_commit;

  assign run       = `DESIGN.u_ref_addr.run;
  assign s3_valid  = `DESIGN.u_ref_addr.s3_valid;
  assign s3_offset = `DESIGN.u_ref_addr.s3_offset;
  assign s4_valid  = `DESIGN.u_ref_addr.s4_valid;
  assign s5_valid  = `DESIGN.u_ref_addr.s5_valid;
  assign s6_valid  = `DESIGN.u_ref_addr.s6_valid;
  assign s6_commit = `DESIGN.u_ref_addr.s6_commit;

  // Banks that hold pixels offset to offset + LANES + 14 of a row
  function automatic logic [7:0] needed_banks(logic [4:0] offset);
    logic [7:0] banks;
    banks = '0;
    if (offset <= 5'd7) begin
      for (int pixel = 0; pixel < LANES + 15; pixel++) begin
        banks[(int'(offset) + pixel) / 4] = 1'b1;
      end
    end
    return banks;
  endfunction

  // --------------------------------------------------------------------------
  // Reference reads
  // --------------------------------------------------------------------------
  // An operation seen in S3 read its row two edges earlier. Reads are held
  // for two cycles and judged when their operation reaches S3. A read
  // performed at an edge at which the core reset is in effect, or at the
  // edge before, is performed whole while the reset empties its stages.
  logic [7:0] read_history  [3];
  logic       run_history   [3];
  logic       reset_history [3];

  always @(posedge clk) begin
    logic [7:0] expected;
    read_history[2] = read_history[1];
    read_history[1] = read_history[0];
    read_history[0] = bank_read;
    run_history[2]  = run_history[1];
    run_history[1]  = run_history[0];
    run_history[0]  = (run === 1'b1);
    reset_history[2] = reset_history[1];
    reset_history[1] = reset_history[0];
    reset_history[0] = core_reset;
    if (live) begin
      if (s3_valid === 1'b1) begin
        read_checks++;
        expected = needed_banks(s3_offset);
        if (read_history[2] !== expected) begin
          read_errors++;
          if (read_errors <= REPORT_LIMIT) begin
            $display("power intent: ERROR, offset %0d read banks %08b, expected %08b (%0t)",
                     s3_offset, read_history[2], expected, $time);
          end
        end
      end else if (read_history[2] != 8'h00 && run_history[1] && !reset_history[1] && !reset_history[2]) begin
        read_errors++;
        if (read_errors <= REPORT_LIMIT) begin
          $display("power intent: ERROR, banks %08b read with no operation behind them (%0t)",
                   read_history[2], $time);
        end
      end
    end
  end

`ifndef POWER_PORTS_ONLY
  // --------------------------------------------------------------------------
  // Register groups
  // --------------------------------------------------------------------------
  // Fill entries are taken in turn from entry 0 after a core reset
  logic fill_push;
  logic fill_slot;

  assign fill_push = tb.fill_valid === 1'b1 && tb.fill_ready === 1'b1;

  for (genvar entry = 0; entry < 2; entry++) begin : g_fill
    assign monitor_clock[FILL + entry] = `DESIGN.u_fill.g_entry[entry].u_gate.gclk;
    assign monitor_want[FILL + entry]  = fill_push && fill_slot == 1'(entry);
  end

  always @(posedge clk) begin
    if (`DESIGN.core_rst_n !== 1'b1) begin
      fill_slot <= 1'b0;
    end else if (fill_push) begin
      fill_slot <= ~fill_slot;
    end
  end

  // A word goes to the queue behind the output register when that register
  // is full and does not pass straight on. Entries are taken in turn.
  logic       result_store;
  logic       result_take;
  logic       result_queue;
  logic [1:0] result_slot;

  assign result_store = `DESIGN.u_result.push === 1'b1 && `DESIGN.u_result.full === 1'b0;
  assign result_take  = tb.res_valid === 1'b1 && tb.res_ready === 1'b1;
  assign result_queue = result_store && tb.res_valid === 1'b1
                     && !(result_take && `DESIGN.u_result.level <= 3'd1);

  for (genvar entry = 0; entry < 3; entry++) begin : g_result
    assign monitor_clock[ENTRY + entry] = `DESIGN.u_result.g_entry[entry].u_gate.gclk;
    assign monitor_want[ENTRY + entry]  = result_queue && result_slot == 2'(entry);
  end

  always @(posedge clk) begin
    if (`DESIGN.core_rst_n !== 1'b1) begin
      result_slot <= 2'd0;
    end else if (result_queue) begin
      result_slot <= (result_slot == 2'd2) ? 2'd0 : result_slot + 2'd1;
    end
  end

  // The output register loads whenever its word is not held on the port
  assign monitor_clock[OUTPUT] = `DESIGN.u_result.u_output_gate.gclk;
  assign monitor_want[OUTPUT]  = tb.res_valid !== 1'b1 || tb.res_ready === 1'b1;

  // Tracker stages follow a commit row leaving S6 by one and two cycles
  logic commit_row;
  logic commit_stage;
  logic minimum_stage;

  assign commit_row = s6_valid === 1'b1 && s6_commit === 1'b1;

  always @(posedge clk) begin
    if (`DESIGN.core_rst_n !== 1'b1) begin
      commit_stage  <= 1'b0;
      minimum_stage <= 1'b0;
    end else begin
      commit_stage  <= run === 1'b1 && commit_row;
      minimum_stage <= run === 1'b1 && commit_stage;
    end
  end

  // The best cost is restored while halted, by me.best and by the reset,
  // and replaced by a strictly lower minimum
  assign monitor_clock[COMMIT]  = `DESIGN.u_tracker.u_commit_gate.gclk;
  assign monitor_want[COMMIT]   = commit_row;
  assign monitor_clock[MINIMUM] = `DESIGN.u_tracker.u_min_gate.gclk;
  assign monitor_want[MINIMUM]  = commit_stage;
  assign monitor_clock[BEST]    = `DESIGN.u_tracker.u_best_gate.gclk;
  assign monitor_want[BEST]     = `DESIGN.u_tracker.run !== 1'b1 || `DESIGN.u_tracker.best_take === 1'b1
                               || (minimum_stage && `DESIGN.u_tracker.min_cost < `DESIGN.u_tracker.best_cost)
                               || core_reset;

  // S3 loads the aligner and the current row
  assign monitor_clock[ALIGN]    = `DESIGN.u_align.u_gate.gclk;
  assign monitor_want[ALIGN]     = s3_valid === 1'b1;
  assign monitor_clock[VRF_READ] = `DESIGN.u_vrf.u_read_gate.gclk;
  assign monitor_want[VRF_READ]  = s3_valid === 1'b1;

  // A capture register loads in the cycle after its own bank was read,
  // unless the core reset took effect at the read
  logic [7:0] bank_read_before;

  always @(posedge clk) begin
    bank_read_before <= core_reset ? 8'h00 : bank_read;
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_capture
    assign monitor_clock[CAPTURE + bank] = `DESIGN.g_bank[bank].u_bank.u_capture_gate.gclk;
    assign monitor_want[CAPTURE + bank]  = bank_read_before[bank] === 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign monitor_clock[LANE + 3 * lane]     = `DESIGN.g_lane[lane].u_lane.u_gate_s4.gclk;
    assign monitor_want[LANE + 3 * lane]      = s4_valid === 1'b1;
    assign monitor_clock[LANE + 3 * lane + 1] = `DESIGN.g_lane[lane].u_lane.u_gate_s5.gclk;
    assign monitor_want[LANE + 3 * lane + 1]  = s5_valid === 1'b1;
    assign monitor_clock[LANE + 3 * lane + 2] = `DESIGN.g_lane[lane].u_lane.u_gate_s6.gclk;
    assign monitor_want[LANE + 3 * lane + 2]  = s6_valid === 1'b1 || core_reset;
  end

  // A register is clocked only when the write port names it
  for (genvar index = 1; index < 32; index++) begin : g_register
    assign monitor_clock[REGISTER + index - 1] = `DESIGN.u_core.u_regfile.g_register[index].u_gate.gclk;
    assign monitor_want[REGISTER + index - 1]  = `DESIGN.u_core.u_regfile.write_enable === 1'b1
                                              && `DESIGN.u_core.u_regfile.write_index === 5'(index);
  end

  initial begin
    monitor_name[FILL]     = "u_fill.g_entry[0].u_gate";
    monitor_name[FILL + 1] = "u_fill.g_entry[1].u_gate";
    for (int entry = 0; entry < 3; entry++) begin
      monitor_name[ENTRY + entry] = $sformatf("u_result.g_entry[%0d].u_gate", entry);
    end
    monitor_name[OUTPUT]   = "u_result.u_output_gate";
    monitor_name[COMMIT]   = "u_tracker.u_commit_gate";
    monitor_name[MINIMUM]  = "u_tracker.u_min_gate";
    monitor_name[BEST]     = "u_tracker.u_best_gate";
    monitor_name[ALIGN]    = "u_align.u_gate";
    monitor_name[VRF_READ] = "u_vrf.u_read_gate";
    for (int bank = 0; bank < 8; bank++) begin
      monitor_name[CAPTURE + bank] = $sformatf("g_bank[%0d].u_bank.u_capture_gate", bank);
    end
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_name[LANE + 3 * lane]     = $sformatf("g_lane[%0d].u_lane.u_gate_s4", lane);
      monitor_name[LANE + 3 * lane + 1] = $sformatf("g_lane[%0d].u_lane.u_gate_s5", lane);
      monitor_name[LANE + 3 * lane + 2] = $sformatf("g_lane[%0d].u_lane.u_gate_s6", lane);
    end
    for (int index = 1; index < 32; index++) begin
      monitor_name[REGISTER + index - 1] = $sformatf("u_core.u_regfile.g_register[%0d].u_gate", index);
    end
    monitor_reset_open[OUTPUT] = 1'b1;
    monitor_reset_open[BEST]   = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      monitor_reset_open[LANE + 3 * lane + 2] = 1'b1;
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Pulses against conditions
  // --------------------------------------------------------------------------
  // Each clock's rising edges are counted by its own process. The condition
  // is taken at the core clock's edge, before any flop has moved, and
  // judged at the falling edge against the pulses counted since the last.
  for (genvar index = 0; index < MONITORS; index++) begin : g_edges
    initial monitor_edges[index] = 0;
    always @(posedge monitor_clock[index]) begin
      monitor_edges[index] = monitor_edges[index] + 1;
    end
  end

  // The reset state is taken at the same edge, and whether the edge before
  // was in reset too
  logic reset_due;
  logic reset_held_due;
  logic fill_ready_due;
  logic res_valid_due;

  always @(posedge clk) begin
    for (int index = 0; index < MONITORS; index++) begin
      monitor_due[index] <= monitor_want[index];
    end
    reset_held_due <= core_reset && reset_due === 1'b1;
    reset_due      <= core_reset;
    fill_ready_due <= tb.fill_ready;
    res_valid_due  <= tb.res_valid;
  end

  initial begin
    live_cycles  = 0;
    read_checks  = 0;
    read_errors  = 0;
    gate_errors  = 0;
    reset_cycles = 0;
    reset_errors = 0;
    for (int index = 0; index < MONITORS; index++) begin
      monitor_seen[index]     = 0;
      monitor_pulses[index]   = 0;
      monitor_expected[index] = 0;
      monitor_wrong[index]    = 0;
    end
  end

  always @(negedge clk) begin
    int unsigned pulses;
    for (int index = 0; index < MONITORS; index++) begin
      pulses              = monitor_edges[index] - monitor_seen[index];
      monitor_seen[index] = monitor_edges[index];
      if (live) begin
        monitor_pulses[index]   += pulses;
        monitor_expected[index] += 32'(monitor_due[index]);
        if (pulses != 32'(monitor_due[index])) begin
          monitor_wrong[index]++;
          gate_errors++;
          if (monitor_wrong[index] <= REPORT_LIMIT) begin
            $display("power intent: ERROR, %s: %0d pulses in a cycle that %s (%0t)", monitor_name[index],
                     pulses, monitor_due[index] ? "loads" : "does not load", $time);
          end
        end
      end
    end
    if (live) live_cycles++;
  end

  // --------------------------------------------------------------------------
  // Reset in effect
  // --------------------------------------------------------------------------
  // At every edge at which the synchronized core reset is 0 the fill and
  // result ports offer no transfer. From the edge after the first such
  // edge no macro port is selected and every group without a reset value
  // keeps its gate closed. The selects and enables seen at the first edge
  // were set before the reset took effect, and that edge performs them.
  function automatic void reset_error(string text);
    reset_errors++;
    if (reset_errors <= REPORT_LIMIT) begin
      $display("power intent: ERROR, in reset, %s (%0t)", text, $time);
    end
  endfunction

  always @(negedge clk) begin
    if (live && reset_due === 1'b1) begin
      reset_cycles++;
      for (int index = 0; index < MONITORS; index++) begin
        if (reset_held_due && monitor_due[index] && !monitor_reset_open[index]) begin
          reset_error($sformatf("%s %s", monitor_name[index], index < PORTS ? "selected" : "enabled"));
        end
      end
      if (fill_ready_due !== 1'b0) reset_error($sformatf("fill_ready %b", fill_ready_due));
      if (res_valid_due !== 1'b0) reset_error($sformatf("res_valid %b", res_valid_due));
    end
  end

  // --------------------------------------------------------------------------
  // Report
  // --------------------------------------------------------------------------
  final begin
    bit passed;
    $display("power intent: %0d cycles checked", live_cycles);
    for (int index = 0; index < MONITORS; index++) begin
      $display("power intent: %-5s %-40s pulses %7d  expected %7d  wrong %6d",
               index < PORTS ? "port" : "gate", monitor_name[index], monitor_pulses[index],
               monitor_expected[index], monitor_wrong[index]);
    end
    $display("power intent: reference reads %0d checked, %0d wrong", read_checks, read_errors);
    $display("power intent: reset cycles %0d checked, %0d wrong", reset_cycles, reset_errors);
    // The workload must read the reference, other runs need not. Every run
    // starts in reset.
    passed = live_cycles > 0 && reset_cycles > 0 && (read_checks > 0 || tb.test_name != "workload")
          && gate_errors == 0 && read_errors == 0 && reset_errors == 0 && tb.error_count == 0;
    if (passed) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: power intent, %0d clock errors, %0d read errors, %0d reset errors, %0d bench errors",
               gate_errors, read_errors, reset_errors, tb.error_count);
    end
  end

endmodule

`undef DESIGN
