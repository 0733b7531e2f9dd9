// ============================================================================
// scan_shift_tb.sv : scan chain flush, test mode exit and memories, netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 9;
  localparam int SHIFT_BITS   = 2048;
  localparam int MATCH_BITS   = 256;
  localparam int REF_WORDS    = 256;
  localparam int MEMORY_WORDS = 512;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic        clk  = 1'b0;
  logic        rclk = 1'b0;
  `include "innsbruck_me_ports.svh"

  // Quiet memory models
  defparam dut.\g_bank[0].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[1].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[2].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[3].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[4].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[5].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[6].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\g_bank[7].u_bank.u_sram.u_macro .VERBOSE = 0;
  defparam dut.\u_dmem.u_macro .VERBOSE = 0;
  defparam dut.\u_imem.u_macro .VERBOSE = 0;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  realtime clk_half  = 6.0;
  realtime rclk_half = 25.0;

  always #(clk_half)  clk  = ~clk;
  always #(rclk_half) rclk = ~rclk;

  int errors = 0;

  // --------------------------------------------------------------------------
  // Memory images
  // --------------------------------------------------------------------------
  logic [31:0] ref_image  [8][REF_WORDS];
  logic [31:0] data_image [MEMORY_WORDS];
  logic [31:0] inst_image [MEMORY_WORDS];

  function automatic logic [31:0] ref_word(int bank, int row);
    case (bank)
      0: return dut.\g_bank[0].u_bank.u_sram.u_macro .mem[row];
      1: return dut.\g_bank[1].u_bank.u_sram.u_macro .mem[row];
      2: return dut.\g_bank[2].u_bank.u_sram.u_macro .mem[row];
      3: return dut.\g_bank[3].u_bank.u_sram.u_macro .mem[row];
      4: return dut.\g_bank[4].u_bank.u_sram.u_macro .mem[row];
      5: return dut.\g_bank[5].u_bank.u_sram.u_macro .mem[row];
      6: return dut.\g_bank[6].u_bank.u_sram.u_macro .mem[row];
      default: return dut.\g_bank[7].u_bank.u_sram.u_macro .mem[row];
    endcase
  endfunction

  // Every word of the ten macros against its image
  task automatic compare_memories(string when);
    int mismatches = 0;
    logic [31:0] actual;

    for (int bank = 0; bank < 8; bank++) begin
      for (int row = 0; row < REF_WORDS; row++) begin
        actual = ref_word(bank, row);
        if (actual !== ref_image[bank][row]) begin
          if (mismatches < 10) begin
            $display("  %s: bank %0d row %0d holds %h, expected %h",
                     when, bank, row, actual, ref_image[bank][row]);
          end
          mismatches++;
        end
      end
    end

    for (int word = 0; word < MEMORY_WORDS; word++) begin
      actual = dut.\u_dmem.u_macro .mem[word];
      if (actual !== data_image[word]) begin
        if (mismatches < 10) begin
          $display("  %s: data word %0d holds %h, expected %h",
                   when, word, actual, data_image[word]);
        end
        mismatches++;
      end
      actual = dut.\u_imem.u_macro .mem[word];
      if (actual !== inst_image[word]) begin
        if (mismatches < 10) begin
          $display("  %s: instruction word %0d holds %h, expected %h",
                   when, word, actual, inst_image[word]);
        end
        mismatches++;
      end
    end

    if (mismatches != 0) begin
      $display("FAIL %s: %0d memory words differ from their image", when, mismatches);
      errors++;
    end else begin
      $display("memories %s: all %0d words as filled", when, 8 * REF_WORDS + 2 * MEMORY_WORDS);
    end
  endtask

  // --------------------------------------------------------------------------
  // Chip selects in test mode
  // --------------------------------------------------------------------------
  // A select that is low or unknown at a clock edge in test mode counts
  logic [19:0] selects_inactive;
  int          select_faults = 0;

  assign selects_inactive = {
    dut.\g_bank[0].u_bank.u_sram.u_macro .csb0, dut.\g_bank[0].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[1].u_bank.u_sram.u_macro .csb0, dut.\g_bank[1].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[2].u_bank.u_sram.u_macro .csb0, dut.\g_bank[2].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[3].u_bank.u_sram.u_macro .csb0, dut.\g_bank[3].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[4].u_bank.u_sram.u_macro .csb0, dut.\g_bank[4].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[5].u_bank.u_sram.u_macro .csb0, dut.\g_bank[5].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[6].u_bank.u_sram.u_macro .csb0, dut.\g_bank[6].u_bank.u_sram.u_macro .csb1,
    dut.\g_bank[7].u_bank.u_sram.u_macro .csb0, dut.\g_bank[7].u_bank.u_sram.u_macro .csb1,
    dut.\u_dmem.u_macro .csb0,                  dut.\u_dmem.u_macro .csb1,
    dut.\u_imem.u_macro .csb0,                  dut.\u_imem.u_macro .csb1
  };

  always @(posedge clk) begin
    if (test_mode === 1'b1 && selects_inactive !== '1) begin
      if (select_faults < 5) begin
        $display("FAIL at %0t: macro selects %b in test mode", $time, selects_inactive);
      end
      select_faults++;
    end
  end

  // --------------------------------------------------------------------------
  // Macro writes from the exit on
  // --------------------------------------------------------------------------
  // A macro writes at the falling edge of its port 0 clock when the select
  // and write enable it took at the rising edge are 0. Either one unknown
  // counts as a write.
  bit exit_watch = 1'b0;
  int exit_writes = 0;

  task automatic check_write(string macro, logic csb, logic web, logic [8:0] addr);
    if (exit_watch && csb !== 1'b1 && web !== 1'b1) begin
      if (exit_writes < 5) begin
        $display("FAIL at %0t: %s written during the test mode exit, csb0 %b web0 %b addr0 %h",
                 $time, macro, csb, web, addr);
      end
      exit_writes++;
    end
  endtask

  always @(negedge dut.\g_bank[0].u_bank.u_sram.u_macro .clk0)
    check_write("bank 0", dut.\g_bank[0].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[0].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[0].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[1].u_bank.u_sram.u_macro .clk0)
    check_write("bank 1", dut.\g_bank[1].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[1].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[1].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[2].u_bank.u_sram.u_macro .clk0)
    check_write("bank 2", dut.\g_bank[2].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[2].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[2].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[3].u_bank.u_sram.u_macro .clk0)
    check_write("bank 3", dut.\g_bank[3].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[3].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[3].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[4].u_bank.u_sram.u_macro .clk0)
    check_write("bank 4", dut.\g_bank[4].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[4].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[4].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[5].u_bank.u_sram.u_macro .clk0)
    check_write("bank 5", dut.\g_bank[5].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[5].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[5].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[6].u_bank.u_sram.u_macro .clk0)
    check_write("bank 6", dut.\g_bank[6].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[6].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[6].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\g_bank[7].u_bank.u_sram.u_macro .clk0)
    check_write("bank 7", dut.\g_bank[7].u_bank.u_sram.u_macro .csb0_reg,
                dut.\g_bank[7].u_bank.u_sram.u_macro .web0_reg, dut.\g_bank[7].u_bank.u_sram.u_macro .addr0_reg);
  always @(negedge dut.\u_dmem.u_macro .clk0)
    check_write("data memory", dut.\u_dmem.u_macro .csb0_reg,
                dut.\u_dmem.u_macro .web0_reg, dut.\u_dmem.u_macro .addr0_reg);
  always @(negedge dut.\u_imem.u_macro .clk0)
    check_write("instruction memory", dut.\u_imem.u_macro .csb0_reg,
                dut.\u_imem.u_macro .web0_reg, dut.\u_imem.u_macro .addr0_reg);

  // --------------------------------------------------------------------------
  // Functional fill
  // --------------------------------------------------------------------------
  // Called at a falling edge, returns at the falling edge after the transfer
  task automatic fill_word(logic [11:0] address, logic [31:0] data);
    fill_valid = 1'b1;
    fill_addr  = address;
    fill_data  = data;
    do @(posedge clk); while (fill_ready !== 1'b1);
    @(negedge clk);
  endtask

  task automatic fill_memories();
    logic [31:0] data;

    @(negedge clk);
    for (int address = 0; address < 8 * REF_WORDS; address++) begin
      data = $urandom;
      ref_image[address % 8][address / 8] = data;
      fill_word(12'(address), data);
    end
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      data = $urandom;
      data_image[word] = data;
      fill_word(12'h800 + 12'(word), data);
    end
    for (int word = 0; word < MEMORY_WORDS; word++) begin
      data = $urandom;
      inst_image[word] = data;
      fill_word(12'hA00 + 12'(word), data);
    end

    fill_valid = 1'b0;

    // Last word lands within three cycles
    repeat (8) @(posedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------
  bit shifted_in  [CHAINS][SHIFT_BITS];
  bit shift_known [CHAINS][SHIFT_BITS];
  bit shifted_out [CHAINS][SHIFT_BITS];
  int chain_length [CHAINS];

  // Each domain takes its output bit and presents the next input bit at the
  // falling edge, half a period away from the capturing edge.
  task automatic shift_clk_chains();
    for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < 8; chain++) begin
        shifted_out[chain][bit_index] = scan_out[chain];
        shift_known[chain][bit_index] = !$isunknown(scan_out[chain]);
        scan_in[chain] = shifted_in[chain][bit_index];
      end
    end
  endtask

  task automatic shift_rclk_chain();
    for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
      @(negedge rclk);
      shifted_out[8][bit_index] = scan_out[8];
      shift_known[8][bit_index] = !$isunknown(scan_out[8]);
      scan_in[8] = shifted_in[8][bit_index];
    end
  endtask

  // The length is the smallest delay at which the output repeats the input
  // over every remaining bit, at least MATCH_BITS of them.
  function automatic int find_length(int chain);
    for (int delay = 1; delay <= SHIFT_BITS - MATCH_BITS; delay++) begin
      bit same = 1'b1;
      for (int bit_index = delay; bit_index < SHIFT_BITS && same; bit_index++) begin
        same = shift_known[chain][bit_index] &&
               shifted_out[chain][bit_index] == shifted_in[chain][bit_index - delay];
      end
      if (same) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------
  int expected_flops;
  int total_length;

  // 1 leaves test mode with scan_en held at 1, which the exit forbids
  bit exit_scan_en;

  initial begin
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      $fatal(1, "FAIL: +flops=N (scan flops in the netlist) is missing");
    end
    if (!$value$plusargs("exit_scan_en=%d", exit_scan_en)) begin
      exit_scan_en = 1'b0;
    end

    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    res_ready  = 1'b1;
    reg_req    = 1'b0;
    reg_write  = 1'b0;
    reg_addr   = '0;
    reg_wdata  = '0;
    scan_in    = '0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    rst_n      = 1'b0;
    rrst_n     = 1'b0;

    // Functional reset and fill
    repeat (5) @(posedge rclk);
    @(negedge clk);
    rst_n  = 1'b1;
    rrst_n = 1'b1;
    repeat (4) @(posedge clk);
    fill_memories();
    compare_memories("after fill");

    // Enter test mode in reset, then shift at 25 MHz. The reset pins go
    // high again for the shift because in test mode they drive the
    // asynchronous clears directly, which would hold those flops at 0.
    @(negedge clk);
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    repeat (4) @(posedge rclk);
    clk_half  = 20.0;
    rclk_half = 20.0;
    repeat (2) @(posedge clk);
    test_mode = 1'b1;
    repeat (2) @(posedge clk);
    rst_n   = 1'b1;
    rrst_n  = 1'b1;
    scan_en = 1'b1;

    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
        shifted_in[chain][bit_index] = $urandom_range(1);
      end
    end
    fork
      shift_clk_chains();
      shift_rclk_chain();
    join

    // Two capture cycles, then leave test mode in reset: both resets low
    // with scan_en at 0 for three cycles of each clock, then test_mode
    // falls, and the resets rise after a few functional cycles
    @(negedge clk);
    scan_en = 1'b0;
    repeat (2) @(posedge clk);
    @(negedge clk);
    exit_watch = 1'b1;
    rst_n      = 1'b0;
    rrst_n     = 1'b0;
    scan_en    = exit_scan_en;
    fork
      repeat (3) @(posedge clk);
      repeat (3) @(posedge rclk);
    join
    @(negedge clk);
    test_mode = 1'b0;
    clk_half  = 6.0;
    rclk_half = 25.0;
    repeat (5) @(posedge rclk);
    @(negedge clk);
    scan_en = 1'b0;
    rst_n   = 1'b1;
    rrst_n  = 1'b1;
    repeat (20) @(posedge clk);

    // Chains
    total_length = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = find_length(chain);
      total_length += chain_length[chain];
      if (chain_length[chain] == 0) begin
        int known_from = 0;
        for (int bit_index = 0; bit_index < SHIFT_BITS; bit_index++) begin
          if (!shift_known[chain][bit_index]) begin
            known_from = bit_index + 1;
          end
        end
        $display("FAIL chain %0d: scan_out[%0d] never repeats scan_in[%0d] (output known from shift cycle %0d)",
                 chain, chain, chain, known_from);
        errors++;
      end else begin
        $display("chain %0d: %0d flops", chain, chain_length[chain]);
      end
    end
    if (total_length != expected_flops) begin
      $display("FAIL: chains hold %0d flops, the netlist has %0d scan flops",
               total_length, expected_flops);
      errors++;
    end

    // Memories across test mode
    compare_memories("after test mode");
    if (select_faults != 0) begin
      $display("FAIL: %0d clock edges with a macro selected in test mode", select_faults);
      errors++;
    end
    if (exit_writes != 0) begin
      $display("FAIL exit: %0d macro port edges with a write from the test mode exit on", exit_writes);
      errors++;
    end

    if (errors == 0) begin
      $display("PASS: %0d flops in %0d chains, memories unchanged, no macro written from the exit on",
               total_length, CHAINS);
    end else begin
      $error("FAIL: %0d checks failed", errors);
    end
    $finish;
  end

  // Fill and shift end near 120 us
  initial begin
    #2ms;
    $fatal(1, "FAIL: time limit");
  end

endmodule
