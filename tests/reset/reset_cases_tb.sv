// ============================================================================
// reset_cases_tb.sv : core reset cases at the ports and memories
// ============================================================================

`timescale 1ns/1ps

module reset_cases_tb;

  import me_model_pkg::*;

  localparam int    REPORT_LIMIT = 8;
  localparam int    MODEL_STEPS  = 400000;
  localparam int    BLOCK_LIMIT  = 2000;
  localparam string CYCLE_NAME   = "edge";

  localparam bit [31:0] STATUS_EMPTY = 32'h4;

  // Loops of reset_access.hex
  localparam int LOOP_FETCH     = 0;
  localparam int LOOP_LOAD      = 1;
  localparam int LOOP_VECTOR    = 2;
  localparam int LOOP_REFERENCE = 3;
  localparam int LOOP_RESULT    = 4;

  // Fill addresses of the three memories, one image each
  localparam int WORDS = 3072;

  // --------------------------------------------------------------------------
  // Clocks and ports
  // --------------------------------------------------------------------------
  logic clk;
  logic rclk;

  initial begin
    clk = 1'b0;
    forever #6.0 clk = ~clk;
  end

  initial begin
    rclk = 1'b0;
    #7.3;
    forever #25.0 rclk = ~rclk;
  end

  `include "innsbruck_me_ports.svh"

  // Quiet memory models
  defparam dut.g_bank[0].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[1].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[2].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[3].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[4].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[5].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[6].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.g_bank[7].u_bank.u_sram.u_macro.VERBOSE = 0;
  defparam dut.u_dmem.u_macro.VERBOSE = 0;
  defparam dut.u_imem.u_macro.VERBOSE = 0;

  `include "../power/case_tasks.svh"

  me_model model;

  // --------------------------------------------------------------------------
  // Memories and vector registers
  // --------------------------------------------------------------------------
  // The last word sent to each fill address
  bit [31:0] image [WORDS];

  function automatic logic [31:0] macro_word(int addr);
    if (addr < 'h800) begin
      case (addr % 8)
        0:       return dut.g_bank[0].u_bank.u_sram.u_macro.mem[addr / 8];
        1:       return dut.g_bank[1].u_bank.u_sram.u_macro.mem[addr / 8];
        2:       return dut.g_bank[2].u_bank.u_sram.u_macro.mem[addr / 8];
        3:       return dut.g_bank[3].u_bank.u_sram.u_macro.mem[addr / 8];
        4:       return dut.g_bank[4].u_bank.u_sram.u_macro.mem[addr / 8];
        5:       return dut.g_bank[5].u_bank.u_sram.u_macro.mem[addr / 8];
        6:       return dut.g_bank[6].u_bank.u_sram.u_macro.mem[addr / 8];
        default: return dut.g_bank[7].u_bank.u_sram.u_macro.mem[addr / 8];
      endcase
    end else if (addr < 'hA00) begin
      return dut.u_dmem.u_macro.mem[addr - 'h800];
    end
    return dut.u_imem.u_macro.mem[addr - 'hA00];
  endfunction

  function automatic string memory_name(int addr);
    if (addr < 'h800) return $sformatf("bank %0d row %0d", addr % 8, addr / 8);
    if (addr < 'hA00) return $sformatf("data word %0d", addr - 'h800);
    return $sformatf("instruction word %0d", addr - 'hA00);
  endfunction

  // Every word of the ten macros against the image
  function automatic void compare_memories(string when);
    logic [31:0] seen;
    int          wrong;
    wrong = 0;
    for (int addr = 0; addr < WORDS; addr++) begin
      seen = macro_word(addr);
      checks++;
      if (seen !== image[addr]) begin
        wrong++;
        if (wrong <= REPORT_LIMIT) begin
          fail($sformatf("%s: %s holds 0x%08h, expected 0x%08h", when, memory_name(addr), seen, image[addr]));
        end
      end
    end
    if (wrong > REPORT_LIMIT) fail($sformatf("%s: %0d memory words wrong", when, wrong));
  endfunction

  logic [31:0] vrf_seen  [16][4];
  logic [31:0] vrf_saved [16][4];

  for (genvar entry = 0; entry < 16; entry++) begin : g_vrf_entry
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_vrf_quarter
      assign vrf_seen[entry][quarter] = dut.u_vrf.g_entry[entry].g_quarter[quarter].word;
    end
  end

  function automatic void compare_vrf(string when);
    for (int entry = 0; entry < 16; entry++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        checks++;
        if (vrf_seen[entry][quarter] !== vrf_saved[entry][quarter]) begin
          fail($sformatf("%s: vector register %0d quarter %0d holds 0x%08h, expected 0x%08h", when, entry,
                         quarter, vrf_seen[entry][quarter], vrf_saved[entry][quarter]));
        end
      end
    end
  endfunction

  // --------------------------------------------------------------------------
  // Fill port
  // --------------------------------------------------------------------------
  fill_word_t fill_log [$];
  bit         fill_taken;

  // Words are offered after the falling edge and taken at the rising edge
  initial begin : fill_driver
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    fill_taken = 1'b0;
    forever begin
      @(negedge clk);
      if (fill_taken) begin
        fill_valid = 1'b0;
        fill_taken = 1'b0;
      end
      if (!fill_valid && fill_queue.size() > 0) offer_fill();
    end
  end

  function automatic void queue_fill(bit [11:0] addr, bit [31:0] data);
    fill_queue.push_back('{addr: addr, data: data, cycle: 0});
    if (addr < 12'hC00) image[addr] = data;
    model.fill(addr, data);
  endfunction

  function automatic bit fill_idle();
    return fill_queue.size() == 0 && fill_valid !== 1'b1;
  endfunction

  // The last word is in memory three edges after its transfer
  task automatic fill_drain();
    int unsigned start;
    start = cycle;
    while (!fill_idle()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("fill words not taken within 20000 cycles");
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Result port
  // --------------------------------------------------------------------------
  typedef struct {
    bit [31:0]   data;
    int unsigned cycle;
  } result_word_t;

  result_word_t result_log [$];

  // --------------------------------------------------------------------------
  // Edges, transfers and the core reset
  // --------------------------------------------------------------------------
  // Edges are counted from 1. reset_first is the first edge at which rst_n
  // is sampled low and reset_release the first at which it is sampled high
  // again, 0 while it is low. The reset is in effect from edge
  // reset_first + 3 to edge reset_release + 2.
  int unsigned reset_first;
  int unsigned reset_release;
  bit          reset_low;
  int unsigned effect_edges;

  // Each kind of fault is reported at its first edge in each reset and
  // counted at the others
  typedef enum int {PORT_FAULT, SELECT_FAULT, STATE_FAULT, FAULT_KINDS} effect_fault_t;
  bit          effect_shown [FAULT_KINDS];
  int          effect_faults_more;

  function automatic void effect_fault(effect_fault_t kind, string text);
    if (effect_shown[kind]) begin
      effect_faults_more++;
    end else begin
      effect_shown[kind] = 1'b1;
      fail(text);
    end
  endfunction

  // Accesses performed at the edge at which a reset takes effect
  typedef enum int {FETCH, LOAD, VECTOR, REFERENCE, FILL_WRITE, KINDS} access_t;
  int          kind_at_effect [KINDS];
  string       kind_name [KINDS] = '{"fetch", "load", "me.vld", "me.sad read", "fill write"};

  function automatic bit in_effect(int unsigned at);
    return reset_first > 0 && at >= reset_first + 3 && (reset_release == 0 || at <= reset_release + 2);
  endfunction

  function automatic bit [7:0] bank_selects(bit port);
    bit [7:0] selects;
    selects[0] = (port ? dut.g_bank[0].u_bank.u_sram.u_macro.csb1 : dut.g_bank[0].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[1] = (port ? dut.g_bank[1].u_bank.u_sram.u_macro.csb1 : dut.g_bank[1].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[2] = (port ? dut.g_bank[2].u_bank.u_sram.u_macro.csb1 : dut.g_bank[2].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[3] = (port ? dut.g_bank[3].u_bank.u_sram.u_macro.csb1 : dut.g_bank[3].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[4] = (port ? dut.g_bank[4].u_bank.u_sram.u_macro.csb1 : dut.g_bank[4].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[5] = (port ? dut.g_bank[5].u_bank.u_sram.u_macro.csb1 : dut.g_bank[5].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[6] = (port ? dut.g_bank[6].u_bank.u_sram.u_macro.csb1 : dut.g_bank[6].u_bank.u_sram.u_macro.csb0) === 1'b0;
    selects[7] = (port ? dut.g_bank[7].u_bank.u_sram.u_macro.csb1 : dut.g_bank[7].u_bank.u_sram.u_macro.csb0) === 1'b0;
    return selects;
  endfunction

  // Macro ports selected ahead of the edge, by kind of access. Only fill
  // writes write, since the programs here store nothing.
  function automatic bit [KINDS-1:0] selected_kinds();
    bit [KINDS-1:0] kinds;
    bit             vector_read;
    vector_read       = dut.u_dmem.u_macro.csb0 === 1'b0 && dut.u_dmem.u_macro.web0 === 1'b1;
    kinds[FETCH]      = dut.u_imem.u_macro.csb1 === 1'b0;
    kinds[VECTOR]     = vector_read;
    kinds[LOAD]       = dut.u_dmem.u_macro.csb1 === 1'b0 && !vector_read;
    kinds[REFERENCE]  = bank_selects(1'b1) != '0;
    kinds[FILL_WRITE] = bank_selects(1'b0) != '0 || dut.u_imem.u_macro.csb0 === 1'b0
                        || (dut.u_dmem.u_macro.csb0 === 1'b0 && dut.u_dmem.u_macro.web0 === 1'b0);
    return kinds;
  endfunction

  function automatic bit any_select();
    return bank_selects(1'b0) != '0 || bank_selects(1'b1) != '0
        || dut.u_imem.u_macro.csb0 !== 1'b1 || dut.u_imem.u_macro.csb1 !== 1'b1
        || dut.u_dmem.u_macro.csb0 !== 1'b1 || dut.u_dmem.u_macro.csb1 !== 1'b1;
  endfunction

  // Reset values while the reset is in effect: pipeline and buffers empty,
  // best cost 0xFFFF, the accumulators and the register block cleared
  function automatic string reset_state_fault();
    string text;
    text = "";
    if (dut.u_regs.run !== 1'b0)                     text = {text, " run"};
    if (dut.u_regs.halted !== 1'b0)                  text = {text, " halted"};
    if (dut.u_regs.param0 !== '0)                    text = {text, " param0"};
    if (dut.u_regs.param1 !== '0)                    text = {text, " param1"};
    if (dut.u_regs.blocks !== '0)                    text = {text, " blocks"};
    if (dut.u_regs.ack_level !== 1'b0)               text = {text, " ack_level"};
    if (dut.u_core.halted !== 1'b0)                  text = {text, " core halted"};
    if (dut.u_core.ex_valid !== 1'b0)                text = {text, " ex_valid"};
    if (dut.u_core.mem_valid !== 1'b0)               text = {text, " mem_valid"};
    if (dut.u_core.wb_valid !== 1'b0)                text = {text, " wb_valid"};
    if (dut.u_core.u_fetch.fetch_pc !== '0)          text = {text, " fetch_pc"};
    if (dut.u_core.u_fetch.arriving !== 1'b0)        text = {text, " arriving"};
    if (dut.u_core.u_fetch.decode_valid !== 1'b0)    text = {text, " decode_valid"};
    if (dut.u_core.u_fetch.queue_valid !== '0)       text = {text, " queue_valid"};
    if (dut.u_ref_addr.s1_valid_q !== 1'b0)          text = {text, " s1_valid"};
    if (dut.u_ref_addr.s2_valid_q !== 1'b0)          text = {text, " s2_valid"};
    if (dut.u_ref_addr.s3_valid !== 1'b0)            text = {text, " s3_valid"};
    if (dut.u_ref_addr.s4_valid !== 1'b0)            text = {text, " s4_valid"};
    if (dut.u_ref_addr.s5_valid !== 1'b0)            text = {text, " s5_valid"};
    if (dut.u_ref_addr.s6_valid !== 1'b0)            text = {text, " s6_valid"};
    if (dut.lane_acc !== '0)                         text = {text, " lane accumulators"};
    if (dut.u_tracker.commit_valid !== 1'b0)         text = {text, " commit_valid"};
    if (dut.u_tracker.min_valid !== 1'b0)            text = {text, " min_valid"};
    if (dut.u_tracker.best_word !== 32'hFFFF_0000)   text = {text, " best word"};
    if (dut.u_fill.entry_valid !== '0)               text = {text, " fill entries"};
    if (dut.u_fill.write_slot !== 1'b0)              text = {text, " fill write slot"};
    if (dut.u_fill.read_slot !== 1'b0)               text = {text, " fill read slot"};
    if (dut.u_fill.head_priority !== 1'b0)           text = {text, " fill head priority"};
    if (dut.u_result.level !== '0)                   text = {text, " result level"};
    if (dut.u_result.full !== 1'b0)                  text = {text, " result full"};
    if (dut.u_result.accepted !== 1'b0)              text = {text, " result accepted"};
    if (dut.u_result.queue_read !== '0)              text = {text, " result read slot"};
    if (dut.u_result.queue_write !== '0)             text = {text, " result write slot"};
    return text;
  endfunction

  // Port levels and selects are taken ahead of each edge. From the fourth
  // edge of the reset to the third after its release fill_ready and
  // res_valid are 0, so no word passes. From the edge after the fourth, the
  // macro selects are off and the core domain holds its reset values. A
  // select seen at the fourth edge was set before it and is performed.
  always @(posedge clk) begin
    fill_word_t   fill_word;
    result_word_t result_word;
    string        fault;

    cycle++;
    if (rst_n === 1'b0) begin
      if (!reset_low) begin
        reset_first   = cycle;
        reset_release = 0;
        foreach (effect_shown[kind]) effect_shown[kind] = 1'b0;
      end
      reset_low = 1'b1;
    end else begin
      if (reset_low) reset_release = cycle;
      reset_low = 1'b0;
    end

    if (fill_valid === 1'b1 && fill_ready === 1'b1) begin
      fill_word.addr  = fill_addr;
      fill_word.data  = fill_data;
      fill_word.cycle = cycle;
      fill_log.push_back(fill_word);
      fill_taken = 1'b1;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_word.data  = res_data;
      result_word.cycle = cycle;
      result_log.push_back(result_word);
    end

    if (reset_first > 0 && cycle == reset_first + 3) begin
      foreach (kind_at_effect[kind]) kind_at_effect[kind] += selected_kinds()[kind];
    end

    if (in_effect(cycle)) begin
      effect_edges++;
      if (fill_ready !== 1'b0 || res_valid !== 1'b0) begin
        effect_fault(PORT_FAULT, $sformatf("fill_ready %b, res_valid %b while the core reset is in effect",
                                           fill_ready, res_valid));
      end
      if (cycle > reset_first + 3) begin
        if (any_select()) begin
          effect_fault(SELECT_FAULT,
                       $sformatf("macro selected while the core reset is in effect: banks %b %b, imem %b%b, dmem %b%b",
                                 bank_selects(1'b0), bank_selects(1'b1), dut.u_imem.u_macro.csb0,
                                 dut.u_imem.u_macro.csb1, dut.u_dmem.u_macro.csb0, dut.u_dmem.u_macro.csb1));
        end
        fault = reset_state_fault();
        if (fault != "") begin
          effect_fault(STATE_FAULT, $sformatf("not at its reset value while the core reset is in effect:%s", fault));
        end
      end
    end
  end

  // rst_n falls just after the falling edge before edge first_edge and rises
  // after low_edges edges. Returns after the fourth edge of the release, the
  // first at which the domain runs again.
  task automatic core_reset_at(int unsigned first_edge, int low_edges);
    while (cycle + 1 < first_edge) @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (low_edges) @(posedge clk);
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    model.core_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
  endtask

  task automatic core_reset(int low_edges);
    @(negedge clk);
    core_reset_at(cycle + 1, low_edges);
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  task automatic reg_set(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
    model.reg_write(addr, data);
  endtask

  // The core clears RUN and the words in the FIFO leave
  task automatic stop_core();
    reg_set(REG_CTRL, 0);
    repeat (20) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Start, programs and searches
  // --------------------------------------------------------------------------
  // Power-up, then every memory filled with random words
  task automatic start_bench(string program_path);
    power_up();
    repeat (4) @(posedge clk);
    repeat (3) @(posedge rclk);
    for (int addr = 0; addr < 'hA00; addr++) queue_fill(12'(addr), random_word());
    load_program(program_path);
    compare_memories("after the first fill");
  endtask

  task automatic start_loop(int loop, bit [31:0] param1);
    reg_set(REG_PARAM0, 32'(loop));
    reg_set(REG_PARAM1, param1);
    reg_set(REG_CTRL, 1);
  endtask

  // Windows and current blocks of the search program, random, filled with
  // the model
  task automatic fill_search(int windows);
    for (int addr = 0; addr < 256 * windows; addr++) queue_fill(12'(addr), random_word());
    for (int index = 0; index < 128; index++) queue_fill(12'h800 + 12'(index), random_word());
    fill_drain();
  endtask

  // The model's next count words, once RUN is set
  task automatic model_run(int count, output bit [31:0] words [$]);
    int base;
    base = model.results.size();
    void'(model.run(base + count, MODEL_STEPS));
    if (model.model_error) fail($sformatf("model: %s", model.model_error_text));
    words.delete();
    for (int index = base; index < model.results.size(); index++) words.push_back(model.results[index]);
  endtask

  // Blocks 0 to blocks - 1 from a halted core with empty result port, each
  // word checked against the model
  task automatic search(int blocks, string what);
    int        first;
    bit [31:0] expected [$];

    first = result_log.size();
    reg_set(REG_PARAM1, 32'(blocks));
    reg_set(REG_PARAM0, 32'(blocks));
    reg_set(REG_CTRL, 1);
    model_run(blocks, expected);
    wait_halted(blocks * BLOCK_LIMIT, what);
    repeat (4) @(negedge clk);

    check_word($sformatf("%s, result words", what), 32'(result_log.size() - first), 32'(expected.size()));
    foreach (expected[index]) begin
      if (first + index < result_log.size()) begin
        check_word($sformatf("%s, block %0d", what, index), result_log[first + index].data, expected[index]);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: res_ready held high over blocks and result bursts
  // --------------------------------------------------------------------------
  // Each word leaves once, in order, and BLOCKS counts the transfers since
  // the last core reset
  task automatic check_counted(int first, bit [31:0] base, string what);
    bit [31:0] blocks;
    int        wrong;
    wrong = 0;
    for (int index = first; index < result_log.size(); index++) begin
      checks++;
      if (result_log[index].data !== base + 32'(index - first)) begin
        wrong++;
        if (wrong <= 4) begin
          fail($sformatf("%s, word %0d: 0x%08h, expected 0x%08h", what, index - first, result_log[index].data,
                         base + 32'(index - first)));
        end
      end
    end
    if (wrong > 4) fail($sformatf("%s: %0d words wrong", what, wrong));
    reg_get(REG_BLOCKS, blocks);
    check_word($sformatf("%s, BLOCKS against the transfers", what), blocks, 32'(result_log.size() - first));
  endtask

  task automatic test_result_ready();
    int first;

    start_bench("tests/cases/reset_access.hex");
    res_ready = 1'b1;

    // Eight words in eight cycles, stopped by the host
    first = result_log.size();
    start_loop(LOOP_RESULT, 32'hB000_0000);
    repeat (300) @(negedge clk);
    stop_core();
    if (result_log.size() - first < 64) fail($sformatf("%0d words in the burst", result_log.size() - first));
    check_counted(first, 32'hB000_0000, "burst with res_ready high");

    // Again after a core reset, counted from it
    core_reset(3);
    first = result_log.size();
    start_loop(LOOP_RESULT, 32'hC000_0000);
    repeat (200) @(negedge clk);
    stop_core();
    check_counted(first, 32'hC000_0000, "burst after a core reset");

    // Three blocks of the search
    queue_program("sw/search.hex");
    fill_search(3);
    core_reset(3);
    first = result_log.size();
    search(3, "search with res_ready high");
    for (int index = first + 1; index < result_log.size(); index++) begin
      if (result_log[index].cycle - result_log[index - 1].cycle < 100) begin
        fail($sformatf("result words %0d and %0d taken %0d edges apart", index - first - 1, index - first,
                       result_log[index].cycle - result_log[index - 1].cycle));
      end
    end
    expect_reg(REG_BLOCKS, 32'(result_log.size() - first), "search with res_ready high, BLOCKS");
    $display("res_ready high: %0d result words", result_log.size());
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset at every edge of a fill stream
  // --------------------------------------------------------------------------
  // A stream of STREAM words, back to back, with two pairs of words to the
  // same address so that an order swap shows. The DMA sends again the words
  // taken after the first edge of the reset, which it cannot know written.
  localparam int STREAM = 14;

  function automatic bit [11:0] stream_addr(int trial, int index, bit busy);
    bit [11:0] addr;
    if (busy) begin
      // Row 0, which the me.sad loop reads in every cycle, and row 1
      addr = 12'(8 * (index % 4 == 3) + (trial + 3 * index) % 8);
    end else begin
      case (index % 4)
        0:       addr = 12'(8 * (64 + trial) + index % 8);
        1:       addr = 12'h900 + 12'((16 * trial + index) % 256);
        2:       addr = 12'hB00 + 12'((16 * trial + index) % 256);
        default: addr = 12'(8 * (128 + trial) + index % 8);
      endcase
    end
    if (index == 5 || index == 6) addr = stream_addr(trial, index - 4, busy);
    return addr;
  endfunction

  task automatic fill_stream_trial(int trial, int offset, int low_edges, bit busy);
    int unsigned start;
    int unsigned first_edge;
    int          log_start;
    int          taken;
    int          cut;
    int          resent;
    fill_word_t  words [$];
    bit [31:0]   old_words [STREAM];
    logic [31:0] seen;
    string       what;

    if (busy) begin
      start_loop(LOOP_REFERENCE, 0);
      repeat (20) @(negedge clk);
    end

    @(negedge clk);
    start      = cycle + 6;
    first_edge = start + offset;
    log_start  = fill_log.size();
    for (int index = 0; index < STREAM; index++) begin
      fill_word_t word;
      word.addr  = stream_addr(trial, index, busy);
      word.data  = random_word();
      words.push_back(word);
    end
    what = $sformatf("%s fill stream, reset at edge %0d of the stream, low for %0d edges",
                     busy ? "me.sad under a" : "idle core,", offset, low_edges);

    // The stream is queued after a rising edge, so that its first word is
    // offered at the falling edge and taken at edge start
    fork
      begin
        while (cycle + 2 < start) @(negedge clk);
        @(posedge clk);
        #1;
        foreach (words[index]) begin
          old_words[index] = image[words[index].addr];
          queue_fill(words[index].addr, words[index].data);
        end
      end
      core_reset_at(first_edge, low_edges);
    join

    // Transfers: back to back from the start on an idle core, none from the
    // fourth edge of the reset to the fourth of the release, then the word
    // held through the reset at once
    taken = 0;
    for (int index = log_start; index < fill_log.size(); index++) begin
      if (fill_log[index].cycle >= first_edge + 3 && fill_log[index].cycle < reset_release + 3) begin
        fail($sformatf("%s: word 0x%03h taken at edge %0d, the reset took effect at %0d", what,
                       fill_log[index].addr, fill_log[index].cycle, first_edge + 3));
      end
      if (fill_log[index].cycle < first_edge + 3) taken++;
    end
    if (!busy && first_edge + 3 > start) begin
      check_word({what, ", words taken before the reset took effect"}, 32'(taken),
                 32'((first_edge + 3 - start < STREAM) ? first_edge + 3 - start : STREAM));
    end
    if (taken < STREAM) begin
      if (log_start + taken >= fill_log.size() || fill_log[log_start + taken].cycle != reset_release + 3) begin
        fail($sformatf("%s: the word held through the reset was not taken at the fourth edge of the release (%0d)",
                       what, reset_release + 3));
      end
    end

    // After the release: words taken by the first edge of the reset are
    // written, those taken at its second and third edges are written whole
    // or not at all, the others are not written yet or were written after
    cut = 0;
    for (int index = 0; index < STREAM; index++) begin
      bit later;
      later = 1'b0;
      for (int next = index + 1; next < STREAM; next++) later |= words[next].addr == words[index].addr;
      if (later) continue;
      seen = macro_word(words[index].addr);
      checks++;
      if (index < taken && fill_log[log_start + index].cycle <= first_edge) begin
        if (seen !== words[index].data) begin
          fail($sformatf("%s: word %0d to 0x%03h, taken at edge %0d, holds 0x%08h", what, index,
                         words[index].addr, fill_log[log_start + index].cycle, seen));
        end
      end else if (index < taken) begin
        cut++;
        if (seen !== words[index].data && seen !== old_words[index]) begin
          fail($sformatf("%s: word %0d to 0x%03h, cut by the reset, holds 0x%08h, neither 0x%08h nor 0x%08h",
                         what, index, words[index].addr, seen, old_words[index], words[index].data));
        end
      end
    end

    // Sent again and compared whole
    resent = 0;
    for (int index = 0; index < taken; index++) begin
      if (fill_log[log_start + index].cycle > first_edge) begin
        queue_fill(words[index].addr, words[index].data);
        resent++;
      end
    end
    fill_drain();
    compare_memories(what);
    $display("%s: %0d taken before, %0d cut, %0d sent again", what, taken, cut, resent);
  endtask

  task automatic test_fill_offsets(bit busy);
    int trial;
    start_bench("tests/cases/reset_access.hex");
    trial = 0;
    for (int offset = -4; offset <= STREAM + 1; offset++) begin
      fill_stream_trial(trial, offset, 3 + trial % 3, busy);
      trial++;
    end
    if (kind_at_effect[FILL_WRITE] == 0) fail("no reset took effect at an edge with a fill write");
    $display("fill writes at the edge at which the reset took effect: %0d of %0d resets",
             kind_at_effect[FILL_WRITE], trial);
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset at every edge of a result transfer run
  // --------------------------------------------------------------------------
  // The FIFO fills behind res_ready at 0 and the core stalls. res_ready
  // then rises and the words leave back to back while the core pushes more.
  task automatic test_result_offsets();
    int          first;
    int unsigned start;
    int unsigned first_edge;
    int          trial;
    bit [31:0]   base;
    string       what;

    start_bench("tests/cases/reset_access.hex");
    trial = 0;
    for (int offset = -3; offset <= 16; offset++) begin
      base      = 32'hD000_0000 + 32'(trial << 16);
      res_ready = 1'b0;
      start_loop(LOOP_RESULT, base);
      repeat (30) @(negedge clk);
      first = result_log.size();
      if (res_valid !== 1'b1) fail("no result word waiting");
      start      = cycle + 5;
      first_edge = start + offset;
      what       = $sformatf("result run, reset at edge %0d of the run", offset);
      fork
        begin
          while (cycle + 1 < start) @(negedge clk);
          res_ready = 1'b1;
        end
        core_reset_at(first_edge, 3 + trial % 3);
      join
      repeat (20) @(negedge clk);

      // Words in order, none twice, none after the third edge of the reset,
      // and the four words of the full FIFO back to back
      for (int index = first; index < result_log.size(); index++) begin
        check_word($sformatf("%s, word %0d", what, index - first), result_log[index].data,
                   base + 32'(index - first));
        if (result_log[index].cycle >= first_edge + 3) begin
          fail($sformatf("%s: word taken at edge %0d, the reset took effect at %0d", what,
                         result_log[index].cycle, first_edge + 3));
        end
      end
      for (int index = 0; index < 4 && start + index < first_edge + 3; index++) begin
        checks++;
        if (first + index >= result_log.size() || result_log[first + index].cycle != start + index) begin
          fail($sformatf("%s: no word taken at edge %0d of the run", what, index));
        end
      end
      expect_reg(REG_BLOCKS, 0, {what, ", BLOCKS after the reset"});
      expect_reg(REG_STATUS, STATUS_EMPTY, {what, ", STATUS after the reset"});
      expect_reg(REG_CTRL, 0, {what, ", CTRL after the reset"});
      trial++;
    end
    compare_memories("after the result runs");
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset in the middle of each kind of macro access
  // --------------------------------------------------------------------------
  task automatic test_access_reset();
    int     loops [4] = '{LOOP_FETCH, LOOP_LOAD, LOOP_VECTOR, LOOP_REFERENCE};
    access_t kinds [4] = '{FETCH, LOAD, VECTOR, REFERENCE};
    int     hits;
    string  what;

    start_bench("tests/cases/reset_access.hex");

    // Known vector registers, as the me.vld loop loads them
    start_loop(LOOP_VECTOR, 0);
    repeat (100) @(negedge clk);
    stop_core();
    for (int entry = 0; entry < 16; entry++) begin
      for (int quarter = 0; quarter < 4; quarter++) begin
        vrf_saved[entry][quarter] = image['h800 + 4 * entry + quarter];
      end
    end
    compare_vrf("after the me.vld loop");

    foreach (loops[loop]) begin
      hits = kind_at_effect[kinds[loop]];
      for (int trial = 0; trial < 12; trial++) begin
        what = $sformatf("core reset in the %s loop, trial %0d", kind_name[kinds[loop]], trial);
        start_loop(loops[loop], 0);
        repeat (60 + trial) @(negedge clk);
        core_reset(3 + trial % 3);
        compare_memories(what);
        compare_vrf(what);
      end
      hits = kind_at_effect[kinds[loop]] - hits;
      if (hits == 0) begin
        fail($sformatf("no reset took effect at an edge with a %s", kind_name[kinds[loop]]));
      end
      $display("%s loop: the reset took effect at a %s in %0d of 12 resets", kind_name[kinds[loop]],
               kind_name[kinds[loop]], hits);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset while the gated groups are idle
  // --------------------------------------------------------------------------
  task automatic test_idle_reset();
    int        first;
    bit [31:0] expected [$];

    start_bench("sw/search.hex");
    fill_search(2);

    // Halted after a block: lanes, aligner, captures, tracker, result and
    // fill entries and register file all idle
    search(1, "first block");
    core_reset(3);
    search(2, "search after a reset of a halted core");
    expect_reg(REG_BLOCKS, 2, "BLOCKS after the search");

    // Polling PARAM0 before block 0: only the register file and the core
    // pipeline move
    for (int trial = 0; trial < 4; trial++) begin
      core_reset(3);
      reg_set(REG_PARAM1, 2);
      reg_set(REG_CTRL, 1);
      repeat (40 + 3 * trial) @(negedge clk);
      core_reset(3 + trial % 3);
      search(2, $sformatf("search after a reset of a polling core, trial %0d", trial));
    end

    // Between blocks: the first result word has left and the core polls
    // for block 1
    core_reset(4);
    first = result_log.size();
    reg_set(REG_PARAM1, 2);
    reg_set(REG_PARAM0, 1);
    reg_set(REG_CTRL, 1);
    model_run(1, expected);
    while (result_log.size() == first) @(negedge clk);
    check_word("first block before the reset", result_log[first].data, expected[0]);
    repeat (30) @(negedge clk);
    core_reset(5);
    search(2, "search after a reset between blocks");
    compare_memories("after the idle resets");
  endtask

  // --------------------------------------------------------------------------
  // Test: accesses at the first edges after the release
  // --------------------------------------------------------------------------
  task automatic test_release_access();
    int          log_start;
    bit [31:0]   value;
    string       what;

    start_bench("tests/cases/reset_access.hex");

    // A word offered from inside the reset is taken at the fourth edge of
    // the release, the first at which the buffer runs, and the next ones
    // back to back
    for (int trial = 0; trial < 3; trial++) begin
      @(negedge clk);
      #1;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      log_start = fill_log.size();
      for (int index = 0; index < 6; index++) queue_fill(12'h800 + 12'(400 + 8 * trial + index), random_word());
      repeat (trial) @(posedge clk);
      @(negedge clk);
      #1;
      rst_n = 1'b1;
      model.core_reset();
      repeat (10) @(negedge clk);
      for (int index = 0; index < 6; index++) begin
        if (log_start + index >= fill_log.size()) begin
          fail($sformatf("release trial %0d: word %0d not taken", trial, index));
        end else begin
          check_word($sformatf("release trial %0d, edge of word %0d after the release", trial, index),
                     fill_log[log_start + index].cycle - reset_release, 3 + index);
        end
      end
      fill_drain();
      compare_memories($sformatf("release trial %0d", trial));
    end

    // A register write raised while the reset is in effect is performed
    // after the release, and the reads right behind it give reset values
    for (int trial = 0; trial < 8; trial++) begin
      value = 32'hA5A5_0000 + 32'(trial);
      what  = $sformatf("PARAM0 written from inside the reset, trial %0d", trial);
      @(negedge clk);
      #1;
      rst_n = 1'b0;
      repeat (4) @(posedge clk);
      @(negedge rclk);
      reg_write = 1'b1;
      reg_addr  = REG_PARAM0;
      reg_wdata = value;
      reg_req   = 1'b1;
      repeat (trial) @(posedge clk);
      @(negedge clk);
      #1;
      rst_n = 1'b1;
      model.core_reset();
      wait_ack(1'b1, what);
      @(negedge rclk);
      reg_req = 1'b0;
      wait_ack(1'b0, {what, ", end"});
      expect_reg(REG_PARAM0, value, what);
      expect_reg(REG_STATUS, STATUS_EMPTY, {what, ", STATUS"});
      expect_reg(REG_BLOCKS, 0, {what, ", BLOCKS"});
    end
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial watchdog(2000);

  initial begin : run
    reset_first        = 0;
    reset_release      = 0;
    reset_low          = 1'b0;
    effect_edges       = 0;
    effect_faults_more = 0;
    random_state       = 32'h6C07_8965;
    foreach (kind_at_effect[kind]) kind_at_effect[kind] = 0;
    foreach (image[addr]) image[addr] = '0;
    model = new();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "result_ready";
    end
    $display("test %s", test_name);

    case (test_name)
      "result_ready":      test_result_ready();
      "fill_offsets":      test_fill_offsets(1'b0);
      "fill_offsets_busy": test_fill_offsets(1'b1);
      "result_offsets":    test_result_offsets();
      "access_reset":      test_access_reset();
      "idle_reset":        test_idle_reset();
      "release_access":    test_release_access();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk);
    $display("checked %0d values, %0d edges with the core reset in effect", checks, effect_edges);
    if (effect_edges == 0) fail("no edge with the core reset in effect");
    if (effect_faults_more > 0) fail($sformatf("%0d more faults while the core reset was in effect", effect_faults_more));
    finish_run();
  end

endmodule
