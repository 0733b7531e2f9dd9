// ============================================================================
// power_cases_tb.sv : fill, register, reset and read cases of release 1.3
// ============================================================================

`timescale 1ns/1ps

module power_cases_tb;

  localparam int    REPORT_LIMIT = 6;
  localparam string CYCLE_NAME   = "cycle";

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  real  clk_period;
  logic clk;
  logic rclk;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 12.0;
    end
    clk = 1'b0;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    rclk = 1'b0;
    #7.3;
    forever begin
      #25.0;
      rclk = ~rclk;
    end
  end

  `include "innsbruck_me_ports.svh"
  `include "case_tasks.svh"

  // --------------------------------------------------------------------------
  // Core reset tracking
  // --------------------------------------------------------------------------
  // The buffers are cleared at the fourth edge from the one at which the
  // pin is first sampled low, also when the pin has risen by then, and the
  // domain takes part again from the third edge after it rises
  int unsigned low_edges;
  int unsigned high_edges;
  int unsigned reset_edges;
  bit          domain_live;

  // Port levels ahead of each rising edge, with the domain state before it
  bit        sampled_valid;
  bit        sampled_ready;
  bit        sampled_live;
  bit [11:0] sampled_addr;
  bit [31:0] sampled_data;
  bit        fill_accepted;

  always @(posedge clk) begin
    cycle++;
    sampled_valid = fill_valid === 1'b1;
    sampled_ready = fill_ready === 1'b1;
    sampled_live  = domain_live;
    sampled_addr  = fill_addr;
    sampled_data  = fill_data;
    if (sampled_valid && sampled_ready) begin
      fill_accepted = 1'b1;
    end
    if (rst_n === 1'b0) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      low_edges = 0;
    end
    if (low_edges == 1) begin
      reset_edges = 1;
    end else if (reset_edges > 0 && reset_edges < 8) begin
      reset_edges++;
    end
    domain_live = (rst_n === 1'b1 && high_edges >= 3);
  end

  task automatic pulse_core_reset(int low_cycles);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_domain_live();
    while (!domain_live) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Fill port
  // --------------------------------------------------------------------------
  fill_word_t fill_ledger [$];
  fill_word_t fill_discarded [$];
  int         fill_gap_percent;
  int         fill_accept_count;
  int         fill_write_count;
  int         fill_full_cycles;
  int         fill_ready_errors;
  int         fill_latency_limit;

  // Words are offered at the falling edge and taken at the rising edge
  initial begin : fill_driver
    fill_valid = 1'b0;
    fill_addr  = '0;
    fill_data  = '0;
    forever begin
      @(negedge clk);
      if (fill_accepted) begin
        fill_valid    = 1'b0;
        fill_accepted = 1'b0;
      end
      if (!fill_valid && fill_queue.size() > 0 && int'(random_word() % 100) >= fill_gap_percent) begin
        offer_fill();
      end
    end
  end

  function automatic void queue_fill(bit [11:0] addr, bit [31:0] data);
    fill_queue.push_back('{addr: addr, data: data, cycle: 0});
  endfunction

  // Judged just after the falling edge, once the ledger has taken the edge
  task automatic fill_drain();
    int unsigned start;
    start = cycle;
    do begin
      @(negedge clk);
      #1;
      if (cycle - start > 20000) begin
        fail("fill words not written within 20000 cycles");
        return;
      end
    end while (fill_queue.size() > 0 || fill_valid || fill_ledger.size() > 0);
    repeat (2) @(negedge clk);
`ifdef PORTS_ONLY
    // The writes are not seen, so the last word is given the three cycles
    // after its transfer that the interface allows
    repeat (2) @(negedge clk);
`endif
  endtask

  // --------------------------------------------------------------------------
  // Memory writes
  // --------------------------------------------------------------------------
  // Every port 0 write is taken at the rising edge of the port's own clock,
  // as the macro takes it, and named by its fill address. Core stores go
  // to data memory words 256 and above, which no case fills.
  bit [11:0] write_addr [$];
  bit [31:0] write_data [$];

  function automatic void record_write(bit [11:0] addr, bit [31:0] data);
    write_addr.push_back(addr);
    write_data.push_back(data);
  endfunction

  // A PORTS_ONLY build, which the sign-off checks run on a flattened copy
  // of the design, leaves out this and every other probe inside it
`ifndef PORTS_ONLY
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_write
    always @(posedge dut.g_bank[bank].u_bank.u_sram.u_macro.clk0) begin
      if (dut.g_bank[bank].u_bank.u_sram.u_macro.csb0 === 1'b0
          && dut.g_bank[bank].u_bank.u_sram.u_macro.web0 === 1'b0) begin
        record_write({1'b0, dut.g_bank[bank].u_bank.u_sram.u_macro.addr0, 3'(bank)},
                     dut.g_bank[bank].u_bank.u_sram.u_macro.din0);
      end
    end
  end

  always @(posedge dut.u_dmem.u_macro.clk0) begin
    if (dut.u_dmem.u_macro.csb0 === 1'b0 && dut.u_dmem.u_macro.web0 === 1'b0
        && dut.u_dmem.u_macro.addr0 < 9'd256) begin
      if (dut.u_dmem.u_macro.wmask0 !== 4'hF) begin
        fail($sformatf("fill write to data word %0d with mask %b", dut.u_dmem.u_macro.addr0,
                       dut.u_dmem.u_macro.wmask0));
      end
      record_write({3'b100, dut.u_dmem.u_macro.addr0}, dut.u_dmem.u_macro.din0);
    end
  end

  always @(posedge dut.u_imem.u_macro.clk0) begin
    if (dut.u_imem.u_macro.csb0 === 1'b0 && dut.u_imem.u_macro.web0 === 1'b0) begin
      record_write({3'b101, dut.u_imem.u_macro.addr0}, dut.u_imem.u_macro.din0);
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Fill ledger
  // --------------------------------------------------------------------------
  // Judged at the falling edge for the rising edge before it. The words
  // held before the edge are those accepted and not yet written, and
  // fill_ready must be 1 exactly while they are at most one. Writes must
  // follow the accepted words in order, each once. The words still held
  // when the domain is cleared by a core reset are discarded.
`ifdef PORTS_ONLY
  // Without the memory pins only the port is judged, and a full buffer is
  // seen as fill_ready at 0
  always @(negedge clk) begin
    if (sampled_live && !sampled_ready) fill_full_cycles++;
    if (sampled_valid && sampled_ready) fill_accept_count++;
  end
`else
  always @(negedge clk) begin
    int         held;
    fill_word_t word;
    held = fill_ledger.size();

    if (sampled_live && sampled_ready != (held <= 1)) begin
      fill_ready_errors++;
      if (fill_ready_errors <= REPORT_LIMIT) begin
        fail($sformatf("fill_ready %0d with %0d words held", sampled_ready, held));
      end
    end
    if (sampled_valid && sampled_ready && held >= 2) begin
      fail($sformatf("fill word 0x%03h taken with %0d words held", sampled_addr, held));
    end
    if (held >= 2) fill_full_cycles++;

    while (write_addr.size() > 0) begin
      fill_write_count++;
      if (fill_ledger.size() == 0) begin
        fail($sformatf("write of 0x%08h to 0x%03h with no word accepted", write_data[0], write_addr[0]));
      end else begin
        word = fill_ledger.pop_front();
        if (word.addr != write_addr[0] || word.data != write_data[0]) begin
          fail($sformatf("write of 0x%08h to 0x%03h, the next accepted word is 0x%08h to 0x%03h",
                         write_data[0], write_addr[0], word.data, word.addr));
        end
        if (fill_latency_limit > 0 && cycle - word.cycle > fill_latency_limit) begin
          fail($sformatf("word 0x%03h written %0d cycles after its transfer", word.addr, cycle - word.cycle));
        end
      end
      void'(write_addr.pop_front());
      void'(write_data.pop_front());
    end

    if (sampled_valid && sampled_ready) begin
      word.addr  = sampled_addr;
      word.data  = sampled_data;
      word.cycle = cycle;
      fill_ledger.push_back(word);
      fill_accept_count++;
    end

    if (reset_edges == 4) begin
      while (fill_ledger.size() > 0) begin
        fill_discarded.push_back(fill_ledger.pop_front());
      end
    end
  end
`endif

  // --------------------------------------------------------------------------
  // Register port and start
  // --------------------------------------------------------------------------
  task automatic reg_set(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic start_bench();
    power_up();
    repeat (3) @(posedge rclk);
    wait_domain_live();
  endtask

  // Result words, as the dump program sends them, and their arrival
  bit [31:0] result_words [$];
  realtime   result_times [$];

  always @(posedge clk) begin
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_words.push_back(res_data);
      result_times.push_back($realtime);
    end
  end

  // --------------------------------------------------------------------------
  // Test: fill buffer behind a busy data memory port 0
  // --------------------------------------------------------------------------
  task automatic test_fill_busy();
    bit [31:0] words [128];
    int        full_before;

    start_bench();
    for (int index = 0; index < 128; index++) begin
      queue_fill(12'h800 + 12'(index), 32'h0);
    end
    load_program("tests/cases/port0_busy.hex");
    reg_set(REG_PARAM0, 6);
    reg_set(REG_CTRL, 1);
    repeat (20) @(negedge clk);

    // Two rounds over words 0 to 127, back to back, while port 0 is busy
    full_before = fill_full_cycles;
    for (int round = 0; round < 2; round++) begin
      for (int index = 0; index < 128; index++) begin
        words[index] = random_word();
        queue_fill(12'h800 + 12'(index), words[index]);
      end
    end
    fill_drain();
`ifdef PORTS_ONLY
    $display("fill buffer full in %0d cycles, %0d words accepted", fill_full_cycles - full_before,
             fill_accept_count);
`else
    $display("fill buffer full in %0d cycles, %0d words accepted, %0d written",
             fill_full_cycles - full_before, fill_accept_count, fill_write_count);
`endif
    if (fill_full_cycles == full_before) begin
      fail("the fill buffer never filled behind port 0");
    end
    wait_halted(4000, "port 0 busy program");

    // Words read back through the core
    load_program("tests/cases/dump.hex");
    result_words.delete();
    reg_set(REG_PARAM0, 0);
    reg_set(REG_PARAM1, 128);
    reg_set(REG_CTRL, 1);
    wait_halted(4000, "dump of the filled words");
    check_word("dumped word count", 32'(result_words.size()), 128);
    for (int index = 0; index < 128 && index < result_words.size(); index++) begin
      check_word($sformatf("data word %0d", index), result_words[index], words[index]);
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset in each phase of a register write
  // --------------------------------------------------------------------------
  // Port events of one case, in ns
  real request_time;
  real ack_rise_time;
  real request_drop_time;
  real ack_fall_time;
  real reset_fall_time;
  real live_time;

  int  phase_counts [6];
  int  repeats_after_ack;
  bit  case_watch;

  always @(posedge reg_ack) begin
    if (case_watch && ack_rise_time < 0.0) ack_rise_time = $realtime;
  end

  always @(negedge reg_ack) begin
    if (case_watch && ack_rise_time >= 0.0 && ack_fall_time < 0.0) ack_fall_time = $realtime;
  end

  // Reset at delay_ns from the rising request, negative for a reset that
  // starts first. The host drops the request drop_cycles rclk cycles after
  // reg_ack rises.
  task automatic register_reset_case(real delay_ns, int drop_cycles, bit [31:0] value);
    bit [31:0] seen;
    int        phase;
    bit        held_back;
    bit        ack_before_live;
    string     what;

    reg_set(REG_PARAM0, 32'h0F0F_0F0F);
    reg_set(REG_PARAM1, 32'h7777_0000);
    @(negedge rclk);
    request_time      = -1.0;
    ack_rise_time     = -1.0;
    request_drop_time = -1.0;
    ack_fall_time     = -1.0;
    reset_fall_time   = -1.0;
    live_time         = -1.0;
    phase             = 0;
    case_watch        = 1'b1;

    fork
      begin : reset_side
        if (delay_ns > 0.0) #(delay_ns);
        reset_fall_time = $realtime;
        if (reg_req === 1'b1 && reg_ack !== 1'b1) begin
          phase = 1;
        end else if (reg_req === 1'b1) begin
          phase = 2;
        end else if (reg_ack === 1'b1) begin
          phase = 3;
        end else if (ack_fall_time >= 0.0) begin
          phase = 4;
        end else begin
          phase = 0;
        end
        pulse_core_reset(4);
        wait_domain_live();
        live_time = $realtime;
      end
      begin : host_side
        if (delay_ns < 0.0) #(-delay_ns);
        request_time = $realtime;
        reg_write    = 1'b1;
        reg_addr     = REG_PARAM0;
        reg_wdata    = value;
        reg_req      = 1'b1;
        @(negedge rclk);
        wait_ack(1'b1, "write cut by a core reset");
        repeat (drop_cycles) begin
          @(negedge rclk);
          if (reg_ack !== 1'b1) fail("reg_ack fell while reg_req was 1");
        end
        reg_req           = 1'b0;
        request_drop_time = $realtime;
        @(negedge rclk);
        wait_ack(1'b0, "end of a write cut by a core reset");
      end
    join
    case_watch = 1'b0;

    // Read back once the handshake and the reset are over
    wait_domain_live();
    repeat (4) @(negedge rclk);
    reg_access(1'b0, REG_PARAM0, '0, seen);

    // The request crosses at the first rclk edge, 25 ns after it rises, and
    // two core edges later, so a reset that starts within 10 ns of it
    // clears the domain first
    held_back       = delay_ns <= 10.0;
    ack_before_live = ack_rise_time < live_time;
    phase_counts[phase]++;
    what = $sformatf("core reset %0.1f ns after a PARAM0 write (phase %0d, reg_ack rose %0.1f ns after the request)",
                     delay_ns, phase, ack_rise_time - request_time);

    // A write acknowledged before the reset began stays cleared. One that
    // the core performed before a reset that began in phase 1 may be lost
    // or performed again, also after reg_ack has risen (interface section
    // 4.2); such repeats are counted.
    if (phase >= 2) begin
      check_word({what, ", acknowledged write"}, seen, 32'h0);
    end else if (held_back) begin
      check_word({what, ", write held back"}, seen, value);
      if (ack_before_live) fail({what, ": reg_ack rose before the domain left the reset"});
    end else if (seen !== value && seen !== 32'h0) begin
      fail($sformatf("%s: PARAM0 0x%08h, expected 0 or 0x%08h", what, seen, value));
    end else if (ack_before_live && seen === value) begin
      repeats_after_ack++;
      $display("%s: performed again after reg_ack rose, as phase 1 allows", what);
    end
    checks++;

    // No acknowledged write is performed later
    repeat (20) @(negedge clk);
    expect_reg(REG_PARAM0, seen, {what, ", PARAM0 later"});
    expect_reg(REG_PARAM1, 32'h0, {what, ", PARAM1"});
    expect_reg(REG_CTRL, 32'h0, {what, ", CTRL"});
  endtask

  // reg_ack holds while the request stays up, also through a reset
  always @(negedge rclk) begin
    if (case_watch && reg_req === 1'b1 && ack_rise_time >= 0.0 && ack_fall_time < 0.0
        && reg_ack !== 1'b1) begin
      fail("reg_ack fell while reg_req was 1");
    end
  end

  task automatic test_reg_reset();
    int case_count;
    start_bench();
    case_count = 0;
    for (real delay = -40.0; delay <= 480.0; delay += 4.0) begin
      register_reset_case(delay, case_count % 3, 32'hC000_0001 + 32'(case_count << 8));
      case_count++;
    end
    $display("register write cases: %0d, phases at the reset: idle %0d, 1 %0d, 2 %0d, 3 %0d, 4 %0d",
             case_count, phase_counts[0], phase_counts[1], phase_counts[2], phase_counts[3], phase_counts[4]);
    $display("phase 1 writes performed again after reg_ack rose: %0d", repeats_after_ack);
    for (int phase = 1; phase <= 4; phase++) begin
      if (phase_counts[phase] == 0) fail($sformatf("no case reset the core in phase %0d", phase));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: register-port reset in test mode
  // --------------------------------------------------------------------------
  // In test mode rrst_n clears the register port's flops directly, so a
  // held reg_ack must fall before the next rclk edge, not two edges later
  // through the synchronizer. The RTL has no chains, so the session shifts
  // nothing and the accesses run with scan_en at 0, as in a capture.
  localparam bit [31:0] SESSION_VALUE = 32'h2468_ACE0;
  localparam bit [31:0] HELD_VALUE    = 32'h0F1E_2D3C;

  // Both pins low for three cycles of each clock
  task automatic hold_both_resets();
    scan_en = 1'b0;
    @(negedge rclk);
    rst_n  = 1'b0;
    rrst_n = 1'b0;
    repeat (3) @(negedge rclk);
  endtask

  task automatic release_both_resets();
    @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    wait_domain_live();
    repeat (3) @(negedge rclk);
  endtask

  task automatic test_reset_bypass();
    start_bench();
    reg_set(REG_PARAM0, 32'h1357_9BDF);

    // Entry
    hold_both_resets();
    test_mode = 1'b1;
    release_both_resets();
    expect_reg(REG_PARAM0, 32'h0, "test mode entered");
    reg_set(REG_PARAM0, SESSION_VALUE);
    expect_reg(REG_PARAM0, SESSION_VALUE, "write in test mode");

    // Write acknowledged and held
    @(negedge rclk);
    reg_write = 1'b1;
    reg_addr  = REG_PARAM0;
    reg_wdata = HELD_VALUE;
    reg_req   = 1'b1;
    @(negedge rclk);
    wait_ack(1'b1, "held write in test mode");
    repeat (2) @(negedge rclk);
    checks++;
    if (reg_ack !== 1'b1) fail("reg_ack fell while reg_req was 1 in test mode");

    // Judged 5 ns before the next rising edge of rclk
    rrst_n = 1'b0;
    #20.0;
    checks++;
    if (reg_ack !== 1'b0) fail("reg_ack still 1 20 ns after rrst_n fell in test mode, before the next rclk edge");
    repeat (3) begin
      @(negedge rclk);
      checks++;
      if (reg_ack !== 1'b0) fail("reg_ack at 1 while rrst_n was low in test mode");
    end
    reg_req = 1'b0;
    @(negedge rclk);
    rrst_n = 1'b1;
    repeat (2) @(negedge rclk);
    expect_reg(REG_PARAM0, HELD_VALUE, "write acknowledged before a register-port reset in test mode");

    // Exit
    hold_both_resets();
    test_mode = 1'b0;
    release_both_resets();
    expect_reg(REG_PARAM0, 32'h0, "test mode left");
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset during reference fill
  // --------------------------------------------------------------------------
  bit [31:0] reference_old [256];
  bit [31:0] reference_new [256];
  bit [31:0] reference_seen [256];
  event      reference_peek;
  event      reference_peeked;

  // Rows 0 to 31 of each bank, as the macro holds them
`ifndef PORTS_ONLY
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_peek
    always @(reference_peek) begin
      for (int row = 0; row < 32; row++) begin
        reference_seen[8 * row + bank] = dut.g_bank[bank].u_bank.u_sram.u_macro.mem[row];
      end
    end
  end
`endif

  task automatic peek_reference();
    ->reference_peek;
    #1;
  endtask

  task automatic test_ref_reset();
    int unsigned  reset_edge;
    int           written;
    int           discarded;
    int           total_discarded;
    bit [255:0]   was_discarded;

    start_bench();
    load_program("tests/cases/ref_reads.hex");
    for (int index = 0; index < 256; index++) begin
      reference_new[index] = random_word();
      queue_fill(12'(index), reference_new[index]);
    end
    fill_drain();
    total_discarded = 0;

    for (int trial = 0; trial < 16; trial++) begin
      reference_old = reference_new;
      for (int index = 0; index < 256; index++) begin
        reference_new[index] = random_word();
      end

      // me.sad on rows 0 to 31 while the new rows stream in
      reg_set(REG_PARAM0, 200);
      reg_set(REG_CTRL, 1);
      repeat (10) @(negedge clk);
      fill_discarded.delete();
      for (int index = 0; index < 256; index++) begin
        queue_fill(12'(index), reference_new[index]);
      end
      repeat (40 + 7 * trial) @(negedge clk);

      // Every other reset waits for a full buffer, so that a deferred word
      // and the one behind it are both in flight
      if (trial % 2 == 1) begin
        do @(negedge clk); while (fill_ledger.size() < 2 && fill_queue.size() > 0);
        repeat (trial / 4) @(negedge clk);
      end
      #1;
      reset_edge = cycle + 1;
      pulse_core_reset(3 + trial % 3);
      wait_domain_live();
      fill_drain();

      // Accepted words are in memory once, discarded ones are not
      peek_reference();
      was_discarded = '0;
      foreach (fill_discarded[index]) was_discarded[fill_discarded[index].addr[7:0]] = 1'b1;
      written   = 0;
      discarded = 0;
      for (int index = 0; index < 256; index++) begin
        if (was_discarded[index]) begin
          discarded++;
          check_word($sformatf("trial %0d, discarded word 0x%03h", trial, index), reference_seen[index],
                     reference_old[index]);
        end else begin
          written++;
          check_word($sformatf("trial %0d, word 0x%03h", trial, index), reference_seen[index],
                     reference_new[index]);
        end
      end

      // A word is in memory three cycles after its transfer, and a write
      // is still performed at the fourth edge of the reset, so only words
      // taken after its first edge can be lost. The DMA sends the discarded
      // words again.
      foreach (fill_discarded[index]) begin
        if (fill_discarded[index].cycle <= reset_edge) begin
          fail($sformatf("trial %0d: word 0x%03h taken at cycle %0d, reset at %0d, was not written",
                         trial, fill_discarded[index].addr, fill_discarded[index].cycle, reset_edge));
        end
        queue_fill(fill_discarded[index].addr, fill_discarded[index].data);
      end
      fill_drain();
      peek_reference();
      for (int index = 0; index < 256; index++) begin
        check_word($sformatf("trial %0d, word 0x%03h after the words were sent again", trial, index),
                   reference_seen[index], reference_new[index]);
      end
      total_discarded += discarded;
      $display("reference reset trial %0d: reset at cycle %0d, %0d words written, %0d discarded and sent again",
               trial, reset_edge, written, discarded);
    end
    if (total_discarded == 0) begin
      fail("no reset discarded a buffered word");
    end
  endtask

  // --------------------------------------------------------------------------
  // Memory port watch
  // --------------------------------------------------------------------------
  // Port clock edges are gathered between falling edges and judged at the
  // falling edge after them, against the requests sampled at the falling
  // edge before. A read is held when a write to its word is performed at
  // the same edge. Every word written to the instruction and data memories
  // is kept in a shadow, and each captured read must return its shadow word.
  typedef struct {
    bit [8:0]  addr;
    bit [31:0] data;
    bit [3:0]  mask;
  } port_write_t;

  bit          port_watch;
  logic [31:0] imem_shadow [512];
  logic [31:0] dmem_shadow [512];

  // Edges of one window
  bit          imem_read_edge;
  bit [8:0]    imem_read_addr;
  bit          dmem_read_edge;
  bit [8:0]    dmem_read_addr;
  bit          vld_read_edge;
  bit [8:0]    vld_read_addr;
  port_write_t imem_writes [$];
  port_write_t dmem_writes [$];
  bit [7:0]    bank_read_edges;
  bit [7:0]    bank_capture_edges;

  // Requests of the window before
  bit          fetch_request;
  bit [8:0]    fetch_addr;
  bit          fetch_hold_seen;
  bit          fetch_again;
  bit          load_request;
  bit [8:0]    load_addr;
  bit          load_hold_seen;
  bit          load_again;
  bit [7:0]    banks_expected;
  bit [7:0]    banks_read_before;

  // Captures due at the next rising edge
  bit          fetch_data_due;
  logic [31:0] fetch_data_expected;
  bit          load_data_due;
  logic [31:0] load_data_expected;
  bit          vld_data_due;
  logic [31:0] vld_data_expected;

  // Totals
  int          held_fetches;
  int          held_loads;
  int          fetches_superseded;
  int          stale_fetch_loads;
  int          captures_checked;
  int          legal_reads;
  int          illegal_reads;

`ifndef PORTS_ONLY
  always @(posedge dut.u_imem.u_macro.clk1) begin
    if (dut.u_imem.u_macro.csb1 === 1'b0) begin
      imem_read_edge = 1'b1;
      imem_read_addr = dut.u_imem.u_macro.addr1;
    end else if (port_watch) begin
      fail("instruction memory port 1 clocked with its select off");
    end
  end

  always @(posedge dut.u_dmem.u_macro.clk1) begin
    if (dut.u_dmem.u_macro.csb1 === 1'b0) begin
      dmem_read_edge = 1'b1;
      dmem_read_addr = dut.u_dmem.u_macro.addr1;
    end else if (port_watch) begin
      fail("data memory port 1 clocked with its select off");
    end
  end

  always @(posedge dut.u_imem.u_macro.clk0) begin
    port_write_t write;
    if (dut.u_imem.u_macro.csb0 === 1'b0 && dut.u_imem.u_macro.web0 === 1'b0) begin
      write.addr = dut.u_imem.u_macro.addr0;
      write.data = dut.u_imem.u_macro.din0;
      write.mask = 4'hF;
      imem_writes.push_back(write);
    end
  end

  always @(posedge dut.u_dmem.u_macro.clk0) begin
    port_write_t write;
    if (dut.u_dmem.u_macro.csb0 === 1'b0 && dut.u_dmem.u_macro.web0 === 1'b0) begin
      write.addr = dut.u_dmem.u_macro.addr0;
      write.data = dut.u_dmem.u_macro.din0;
      write.mask = dut.u_dmem.u_macro.wmask0;
      dmem_writes.push_back(write);
    end else if (dut.u_dmem.u_macro.csb0 === 1'b0) begin
      vld_read_edge = 1'b1;
      vld_read_addr = dut.u_dmem.u_macro.addr0;
    end
  end

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank_watch
    always @(posedge dut.g_bank[bank].u_bank.u_sram.u_macro.clk1) begin
      bank_read_edges[bank] = 1'b1;
      if (port_watch && dut.g_bank[bank].u_bank.u_sram.u_macro.csb1 !== 1'b0) begin
        fail($sformatf("bank %0d port 1 clocked with its select off", bank));
      end
    end

    always @(posedge dut.g_bank[bank].u_bank.capture_clk) begin
      bank_capture_edges[bank] = 1'b1;
    end
  end

  // Banks that hold the 25 pixels of a row read at each offset
  function automatic bit [7:0] offset_banks(bit [4:0] offset);
    if (offset <= 5'd3) return 8'h7F;
    if (offset <= 5'd7) return 8'hFE;
    return 8'h00;
  endfunction

  function automatic void check_capture(string what, logic [31:0] seen, logic [31:0] expected);
    captures_checked++;
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s captured 0x%08h, the word read holds 0x%08h", what, seen, expected));
    end
  endfunction

  always @(negedge clk) begin
    bit fetch_held;
    bit load_held;
    bit arriving;
    bit load_capture;
    bit vld_capture;
    bit exempt;

    if (port_watch) begin
      // Reference banks, read where the row's pixels lie and captured after
      if (bank_read_edges != banks_expected) begin
        fail($sformatf("bank port 1 clocks %b, the read in S1 takes banks %b", bank_read_edges,
                       banks_expected));
      end
      if (bank_capture_edges != banks_read_before) begin
        fail($sformatf("bank captures clocked %b after reads of banks %b", bank_capture_edges,
                       banks_read_before));
      end

      // Fetch, held by a fill write to its word at the same edge
      fetch_held = 1'b0;
      foreach (imem_writes[index]) begin
        if (imem_writes[index].addr == fetch_addr) fetch_held = fetch_request;
      end
      if (fetch_held != fetch_hold_seen) begin
        fail($sformatf("fetch of word %0d: hold %0d, a fill write to the word at the edge %0d", fetch_addr,
                       fetch_hold_seen, fetch_held));
      end
      if (fetch_held) begin
        held_fetches++;
        if (fetch_again) fail($sformatf("fetch of word %0d held again", fetch_addr));
        if (imem_read_edge) fail($sformatf("held fetch of word %0d read beside its fill write", fetch_addr));
      end else if (fetch_request && !(imem_read_edge && imem_read_addr == fetch_addr)) begin
        fail($sformatf("fetch of word %0d not read", fetch_addr));
      end else if (!fetch_request && imem_read_edge) begin
        fail($sformatf("instruction word %0d read with no fetch", imem_read_addr));
      end

      // Only a performed read is captured
      arriving = dut.u_core.u_fetch.arriving === 1'b1;
      if (arriving != imem_read_edge) begin
        fail($sformatf("fetch capture %0d after an instruction memory read %0d", arriving, imem_read_edge));
      end
      fetch_data_due      = arriving && imem_read_edge;
      fetch_data_expected = imem_shadow[imem_read_addr];
      if (dut.u_core.decode_advance === 1'b1 && !arriving) stale_fetch_loads++;

      // Load on port 1, held like the fetch
      load_held = 1'b0;
      foreach (dmem_writes[index]) begin
        if (dmem_writes[index].addr == load_addr) load_held = load_request;
      end
      if (load_held != load_hold_seen) begin
        fail($sformatf("load of word %0d: hold %0d, a write to the word at the edge %0d", load_addr,
                       load_hold_seen, load_held));
      end
      if (load_held) begin
        held_loads++;
        if (load_again) fail($sformatf("load of word %0d held again", load_addr));
        if (dmem_read_edge) fail($sformatf("held load of word %0d read beside its fill write", load_addr));
      end else if (load_request && !(dmem_read_edge && dmem_read_addr == load_addr)) begin
        fail($sformatf("load of word %0d not read", load_addr));
      end else if (!load_request && dmem_read_edge) begin
        fail($sformatf("data word %0d read on port 1 with no load", dmem_read_addr));
      end

      load_capture = dut.u_core.mem_valid === 1'b1 && dut.u_core.mem_from_dmem === 1'b1
                     && (dut.u_core.mem_is_load === 1'b1 || dut.u_core.mem_is_vld === 1'b1);
      vld_capture  = dut.u_core.mem_valid === 1'b1 && dut.u_core.mem_is_vld === 1'b1;
      if (load_capture != dmem_read_edge) begin
        fail($sformatf("load capture %0d after a data memory port 1 read %0d", load_capture, dmem_read_edge));
      end
      if (vld_capture != vld_read_edge) begin
        fail($sformatf("me.vld capture %0d after a data memory port 0 read %0d", vld_capture, vld_read_edge));
      end
      load_data_due      = load_capture && dmem_read_edge;
      load_data_expected = dmem_shadow[dmem_read_addr];
      vld_data_due       = vld_capture && vld_read_edge;
      vld_data_expected  = dmem_shadow[vld_read_addr];

      // Written words, after the reads of the same edge
      foreach (imem_writes[index]) imem_shadow[imem_writes[index].addr] = imem_writes[index].data;
      foreach (dmem_writes[index]) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (dmem_writes[index].mask[lane]) begin
            dmem_shadow[dmem_writes[index].addr][8*lane +: 8] = dmem_writes[index].data[8*lane +: 8];
          end
        end
      end

      // A held fetch is asked again in the next cycle, unless a branch,
      // a halt or a stop of the core has replaced it
      fetch_again = 1'b0;
      if (fetch_held) begin
        exempt = dut.u_core.redirect === 1'b1 || dut.u_core.halted === 1'b1
                 || dut.u_core.ebreak_in_execute === 1'b1 || dut.run !== 1'b1;
        if (exempt) begin
          fetches_superseded++;
        end else if (dut.u_core.imem_cs !== 1'b1 || dut.u_core.imem_addr !== fetch_addr) begin
          fail($sformatf("held fetch of word %0d not asked again in the next cycle", fetch_addr));
        end else begin
          fetch_again = 1'b1;
        end
      end

      // A held load stays in EX and asks again
      load_again = 1'b0;
      if (load_held) begin
        if (dut.run !== 1'b1) begin
          // Cleared RUN discards the load
        end else if (dut.u_core.dmem1_cs !== 1'b1 || dut.u_core.dmem1_addr !== load_addr) begin
          fail($sformatf("held load of word %0d not asked again in the next cycle", load_addr));
        end else begin
          load_again = 1'b1;
        end
      end
    end

    // Requests for the next edge
    fetch_request     = dut.u_core.imem_cs === 1'b1;
    fetch_addr        = dut.u_core.imem_addr;
    fetch_hold_seen   = fetch_request && dut.fetch_hold === 1'b1;
    load_request      = dut.u_core.dmem1_cs === 1'b1 && dut.sad_hold !== 1'b1;
    load_addr         = dut.u_core.dmem1_addr;
    load_hold_seen    = load_request && dut.dmem_hold === 1'b1;
    banks_read_before = bank_read_edges;
    banks_expected    = '0;
    if (dut.u_ref_addr.s1_read === 1'b1) begin
      banks_expected = offset_banks(dut.u_ref_addr.s1_offset);
      if (banks_expected == '0) begin
        illegal_reads++;
      end else begin
        legal_reads++;
      end
    end

    imem_read_edge     = 1'b0;
    dmem_read_edge     = 1'b0;
    vld_read_edge      = 1'b0;
    bank_read_edges    = '0;
    bank_capture_edges = '0;
    imem_writes.delete();
    dmem_writes.delete();
  end

  // Read data is compared just before the edge that captures it
  always @(posedge clk) begin
    if (port_watch) begin
      if (fetch_data_due) check_capture("fetch", dut.imem_rdata, fetch_data_expected);
      if (load_data_due) check_capture("load", dut.dmem1_rdata, load_data_expected);
      if (vld_data_due) check_capture("me.vld port 0", dut.dmem0_rdata, vld_data_expected);
    end
    fetch_data_due = 1'b0;
    load_data_due  = 1'b0;
    vld_data_due   = 1'b0;
  end
`endif

  // --------------------------------------------------------------------------
  // Test: me.sad at illegal offsets
  // --------------------------------------------------------------------------
  typedef bit [15:0] lane_sums_t [me_pkg::LANES];

  typedef struct {
    int unsigned offset;
    int unsigned base;
    int unsigned row;
    bit          clear;
    bit          commit;
    int          dy;
  } sad_op_t;

  sad_op_t    sad_ops [$];
  int         sad_group_ends [$];
  lane_sums_t lane_seen [$];
  lane_sums_t lane_expected [$];
  bit         lane_pending;
  bit [31:0]  reference_words [512];
  bit [31:0]  block_words [64];

  // Lane accumulators after each row that leaves S6
`ifndef PORTS_ONLY
  always @(negedge clk) begin
    lane_sums_t sums;
    if (lane_pending) begin
      for (int lane = 0; lane < me_pkg::LANES; lane++) begin
        sums[lane] = dut.lane_acc[16*lane +: 16];
      end
      lane_seen.push_back(sums);
    end
    lane_pending = dut.u_ref_addr.s6_valid === 1'b1;
  end
`endif

  function automatic void add_sad(int unsigned offset, int unsigned base, int unsigned row, bit clear,
                                  bit commit, int dy);
    sad_op_t op;
    op.offset = offset;
    op.base   = base;
    op.row    = row;
    op.clear  = clear;
    op.commit = commit;
    op.dy     = dy;
    sad_ops.push_back(op);
  endfunction

  // The operations of sad_illegal.S, in program order
  function automatic void build_sad_program();
    int unsigned pass_offsets [4] = '{0, 31, 7, 8};
    int          pass_dy [4]      = '{0, 3, -8, 8};
    int unsigned pair_offsets [14] = '{0, 8, 1, 9, 2, 31, 3, 8, 4, 9, 5, 31, 6, 7};
    int          pair_dy [8]      = '{1, -2, 3, 0, -8, 8, -5, 5};
    int unsigned first;

    sad_ops.delete();
    sad_group_ends.delete();
    for (int row = 0; row < 4; row++) add_sad(9, 0, row, row == 0, row == 3, 1);
    sad_group_ends.push_back(sad_ops.size());

    add_sad(3, 0, 0, 1, 0, 0);
    add_sad(8, 0, 1, 0, 0, 0);
    add_sad(31, 0, 2, 0, 0, 0);
    add_sad(5, 0, 3, 0, 1, -2);
    add_sad(9, 0, 4, 0, 0, 0);
    add_sad(9, 0, 5, 0, 1, -5);
    sad_group_ends.push_back(sad_ops.size());

    foreach (pass_offsets[pass]) begin
      first = (pass_offsets[pass] == 8) ? 12 : 8;
      for (int row = 0; row < 4; row++) begin
        add_sad(pass_offsets[pass], 0, first + row, row == 0, row == 3, pass_dy[pass]);
      end
    end
    sad_group_ends.push_back(sad_ops.size());

    foreach (pair_offsets[pair]) begin
      add_sad(pair_offsets[pair], 40, pair % 16, 1, 0, 0);
      add_sad(pair_offsets[pair], 40, (pair + 1) % 16, 0, 1, pair_dy[pair % 8]);
    end
    sad_group_ends.push_back(sad_ops.size());
  endfunction

  // Section 5 of the specification, with the aligner's zero pixels at an
  // offset above 7
  function automatic bit [7:0] current_pixel(int unsigned row, int unsigned pixel);
    return block_words[4 * row + pixel / 4][8 * (pixel % 4) +: 8];
  endfunction

  function automatic bit [7:0] reference_pixel(int unsigned row, int unsigned offset, int unsigned pixel);
    if (offset > 7) return 8'h00;
    return reference_words[8 * (row % 256) + (offset + pixel) / 4][8 * ((offset + pixel) % 4) +: 8];
  endfunction

  task automatic test_illegal_offset();
    lane_sums_t  expected;
    bit [15:0]   row_sum;
    bit [7:0]    current;
    bit [7:0]    candidate;
    bit [15:0]   best_cost;
    bit [7:0]    best_dy;
    bit [7:0]    best_dx;
    bit [15:0]   lowest;
    int          lowest_lane;
    bit [31:0]   best_words [$];
    int          illegal_ops;
    int          group;

    start_bench();
    port_watch = 1'b1;

    // Rows 0 to 63, and a current block whose rows 8 to 15 are dark so
    // that commits at illegal offsets can win
    for (int index = 0; index < 512; index++) begin
      reference_words[index] = random_word();
      queue_fill(12'(index), reference_words[index]);
    end
    for (int index = 0; index < 64; index++) begin
      block_words[index] = random_word();
      if (index >= 32) block_words[index] &= 32'h0F0F_0F0F;
      queue_fill(12'h800 + 12'(index), block_words[index]);
    end
    load_program("tests/cases/sad_illegal.hex");

    // Expected sums and best words
    build_sad_program();
    best_cost   = 16'hFFFF;
    best_dy     = '0;
    best_dx     = '0;
    illegal_ops = 0;
    group       = 0;
    foreach (sad_ops[index]) begin
      if (sad_ops[index].offset > 7) illegal_ops++;
      for (int lane = 0; lane < me_pkg::LANES; lane++) begin
        row_sum = '0;
        for (int pixel = 0; pixel < 16; pixel++) begin
          current   = current_pixel(sad_ops[index].row, pixel);
          candidate = reference_pixel(sad_ops[index].base + sad_ops[index].row, sad_ops[index].offset,
                                      lane + pixel);
          row_sum  += (current > candidate) ? current - candidate : candidate - current;
        end
        expected[lane] = sad_ops[index].clear ? row_sum : expected[lane] + row_sum;
      end

      lane_expected.push_back(expected);
      if (sad_ops[index].commit) begin
        lowest      = expected[0];
        lowest_lane = 0;
        for (int lane = 1; lane < me_pkg::LANES; lane++) begin
          if (expected[lane] < lowest) begin
            lowest      = expected[lane];
            lowest_lane = lane;
          end
        end
        if (lowest < best_cost) begin
          best_cost = lowest;
          best_dy   = 8'(sad_ops[index].dy);
          best_dx   = 8'(int'(sad_ops[index].offset) - 8 + lowest_lane);
        end
      end
      if (index + 1 == sad_group_ends[group]) begin
        best_words.push_back({best_cost, best_dy, best_dx});
        best_cost = 16'hFFFF;
        best_dy   = '0;
        best_dx   = '0;
        group++;
      end
    end

    lane_seen.delete();
    result_words.delete();
    legal_reads   = 0;
    illegal_reads = 0;
    reg_set(REG_CTRL, 1);
    wait_halted(4000, "me.sad at illegal offsets");
    repeat (10) @(negedge clk);

`ifndef PORTS_ONLY
    check_word("rows through the lanes", 32'(lane_seen.size()), 32'(sad_ops.size()));
    for (int index = 0; index < sad_ops.size() && index < lane_seen.size(); index++) begin
      for (int lane = 0; lane < me_pkg::LANES; lane++) begin
        check_word($sformatf("row %0d (offset %0d, row %0d%s%s), lane %0d sum", index, sad_ops[index].offset,
                             sad_ops[index].base + sad_ops[index].row, sad_ops[index].clear ? ", clear" : "",
                             sad_ops[index].commit ? ", commit" : "", lane),
                   32'(lane_seen[index][lane]), 32'(lane_expected[index][lane]));
      end
    end
`endif
    check_word("best word count", 32'(result_words.size()), 32'(best_words.size()));
    foreach (best_words[index]) begin
      if (index < result_words.size()) begin
        check_word($sformatf("best word of group %0d", index), result_words[index], best_words[index]);
      end
    end
`ifndef PORTS_ONLY
    check_word("reads at an illegal offset", 32'(illegal_reads), 32'(illegal_ops));
    check_word("reads at a legal offset", 32'(legal_reads), 32'(sad_ops.size() - illegal_ops));
`endif
    $display("me.sad rows: %0d, %0d at illegal offsets; best words %p", sad_ops.size(), illegal_ops, best_words);
  endtask

  // --------------------------------------------------------------------------
  // Test: fetches and loads held by fill writes
  // --------------------------------------------------------------------------
  // held_poll.S reads data word 0 twice in a row and fetches its patched
  // word twice in a row, so a fill write deferred by the first read holds
  // the second
  localparam int        PATCH_WORD  = 5;
  localparam int        HELD_STEPS  = 100;
  localparam bit [31:0] DATA_FINAL  = 32'h8000_0000 | (HELD_STEPS + 1);

  function automatic bit [31:0] patch_instruction(int unsigned value);
    return {12'(value), 5'd0, 3'b000, 5'd6, 7'b0010011};
  endfunction

  task automatic test_held_read();
    int          last_data;
    int          last_patch;
    int          seen;
    int          passes;
    int          data_values;
    int          patch_values;
    bit [31:0]   word;

    start_bench();
    port_watch = 1'b1;
    queue_fill(12'h800, 32'h0);
    load_program("tests/cases/held_poll.hex");
    check_word("held_poll.hex, patched word", program_image[PATCH_WORD], patch_instruction(0));

    fill_latency_limit = 3;
    result_words.delete();
    held_fetches = 0;
    held_loads   = 0;
    reg_set(REG_CTRL, 1);
    repeat (30) @(negedge clk);

    // One word at a time, at random phases of the loop
    for (int step = 1; step <= HELD_STEPS; step++) begin
      repeat (4 + random_word() % 20) @(negedge clk);
      queue_fill(12'h800, 32'(step));
      repeat (4 + random_word() % 20) @(negedge clk);
      queue_fill(12'hA00 + 12'(PATCH_WORD), patch_instruction(step));
    end
    fill_drain();
    repeat (40) @(negedge clk);
    queue_fill(12'h800, DATA_FINAL);
    fill_drain();
    wait_halted(4000, "polling loop");
    repeat (10) @(negedge clk);

    // Each pass sends both loads and the immediate, and the values follow
    // the order of the writes
    passes       = result_words.size() / 3;
    last_data    = 0;
    last_patch   = 0;
    data_values  = 0;
    patch_values = 0;
    check_word("result words, a multiple of three", 32'(result_words.size() % 3), 0);
    for (int index = 0; index < 3 * passes; index++) begin
      word = result_words[index];
      if (index % 3 == 2) begin
        seen = int'(word);
        if (seen < last_patch || seen > HELD_STEPS) begin
          fail($sformatf("pass %0d saw immediate %0d after %0d", index / 3, seen, last_patch));
        end
        if (seen != last_patch) patch_values++;
        last_patch = seen;
      end else begin
        seen = (word == DATA_FINAL) ? HELD_STEPS + 1 : int'(word);
        if (seen < last_data || seen > HELD_STEPS + 1) begin
          fail($sformatf("pass %0d saw data word 0x%08h after %0d", index / 3, word, last_data));
        end
        if (seen == HELD_STEPS + 1 && index != 3 * passes - 2 && index != 3 * passes - 3) begin
          fail($sformatf("pass %0d saw the last data word and went on", index / 3));
        end
        if (seen != last_data) data_values++;
        last_data = seen;
      end
      checks++;
    end
    check_word("data word at the last pass", 32'(last_data), 32'(HELD_STEPS + 1));
    check_word("immediate at the last pass", 32'(last_patch), 32'(HELD_STEPS));

    $display("polling passes %0d, data values seen %0d, immediates seen %0d", passes, data_values, patch_values);
`ifndef PORTS_ONLY
    $display("held fetches %0d (%0d replaced by a branch or halt), held loads %0d, reads captured %0d",
             held_fetches, fetches_superseded, held_loads, captures_checked);
    $display("fetch data flops loaded with no read before: %0d edges, each with the entry left invalid",
             stale_fetch_loads);
    if (held_fetches == 0) fail("no fetch was held by a fill write");
    if (held_loads == 0) fail("no load was held by a fill write");
`endif
  endtask

  // --------------------------------------------------------------------------
  // Test: registers x1 to x31
  // --------------------------------------------------------------------------
  // reg_walk.S sends the pattern of each register and then its complement
  localparam bit [31:0] WALK_BASE = 32'h5A0F_C3A5;
  localparam bit [31:0] WALK_STEP = 32'h9E37_79B9;

  task automatic test_reg_walk();
    bit [31:0] value;
    int        index;

    start_bench();
    port_watch = 1'b1;
    load_program("tests/cases/reg_walk.hex");
    result_words.delete();
    reg_set(REG_CTRL, 1);
    wait_halted(2000, "register walk");
    repeat (10) @(negedge clk);

    check_word("result word count", 32'(result_words.size()), 62);
    for (int round = 0; round < 2; round++) begin
      for (int number = 1; number < 32; number++) begin
        value = WALK_BASE + 32'(number) * WALK_STEP;
        if (round == 1) value = ~value;
        index = 31 * round + number - 1;
        if (index < result_words.size()) begin
          check_word($sformatf("x%0d, %s", number, round == 0 ? "pattern" : "complement"),
                     result_words[index], value);
        end
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: stall cycles of fill writes
  // --------------------------------------------------------------------------
  // fill_stalls.S sends marker A before its run of 48 me.sad on one row,
  // marker B before its run of 48 straight-line instructions and marker C
  // after them. Both runs issue one instruction a cycle, so without stalls
  // the markers arrive 49 cycles apart. A fill word to the row that me.sad
  // reads is deferred by one read and holds the next, so it costs exactly
  // one cycle. Words to other rows and to instruction words that are not
  // fetched cost none. Passes 0 and 1 have no fill traffic.
  localparam int STALL_PASSES = 5;
  localparam int STALL_ROW    = 40;
  localparam int RUN_CYCLES   = 49;

  function automatic bit [11:0] reference_address(int unsigned row, int unsigned bank);
    return 12'(8 * row + bank);
  endfunction

  // A marker that the bench acts on must not have passed before it looks
  task automatic wait_results(int count, bit live, string what);
    int unsigned start;
    start = cycle;
    while (result_words.size() < count) begin
      @(negedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("no %s within 2000 cycles", what));
        return;
      end
    end
    if (live && result_words.size() > count) fail($sformatf("%s passed before the bench saw it", what));
  endtask

  function automatic int marker_gap(int first);
    if (first + 1 >= result_times.size()) return -1;
    return $rtoi((result_times[first + 1] - result_times[first]) / clk_period + 0.5);
  endfunction

  task automatic check_gap(string what, int seen, int expected);
    checks++;
    if (seen != expected) fail($sformatf("%s: %0d cycles, expected %0d", what, seen, expected));
  endtask

  task automatic test_fill_stalls();
    int sad_stalls [STALL_PASSES] = '{0, 0, 2, 0, 2};

    start_bench();
    port_watch = 1'b1;
    for (int row = STALL_ROW - 1; row <= STALL_ROW + 1; row++) begin
      for (int bank = 0; bank < 8; bank++) queue_fill(reference_address(row, bank), random_word());
    end
    load_program("tests/cases/fill_stalls.hex");
    reg_set(REG_PARAM0, STALL_PASSES);
    reg_set(REG_PARAM1, STALL_ROW);
    result_words.delete();
    result_times.delete();
    reg_set(REG_CTRL, 1);

    for (int pass = 0; pass < STALL_PASSES; pass++) begin
      // During the me.sad run
      wait_results(3 * pass + 1, pass >= 2, $sformatf("marker A of pass %0d", pass));
      case (pass)
        2: begin
          // One word in a bank that offset 0 reads, one in bank 7, which it skips
          queue_fill(reference_address(STALL_ROW, 2), random_word());
          repeat (12) @(negedge clk);
          queue_fill(reference_address(STALL_ROW, 7), random_word());
        end
        3: begin
          queue_fill(reference_address(STALL_ROW + 1, 3), random_word());
          repeat (12) @(negedge clk);
          queue_fill(reference_address(STALL_ROW - 1, 0), random_word());
        end
        4: begin
          // Back to back, so the second is deferred by the read that the
          // first one held
          queue_fill(reference_address(STALL_ROW, 5), random_word());
          queue_fill(reference_address(STALL_ROW, 6), random_word());
        end
        default: ;
      endcase

      // During the straight-line run
      wait_results(3 * pass + 2, pass >= 2, $sformatf("marker B of pass %0d", pass));
      case (pass)
        2: begin
          queue_fill(12'hA00 + 12'd480, random_word());
          repeat (12) @(negedge clk);
          queue_fill(12'hA00 + 12'd481, random_word());
        end
        3: begin
          queue_fill(12'h800 + 12'd16, random_word());
          repeat (12) @(negedge clk);
          queue_fill(reference_address(STALL_ROW, 4), random_word());
        end
        4: begin
          queue_fill(12'hA00 + 12'd482, random_word());
          queue_fill(12'hA00 + 12'd483, random_word());
        end
        default: ;
      endcase
    end
    wait_results(3 * STALL_PASSES, 1'b0, "marker C of the last pass");
    wait_halted(2000, "fill stall passes");
    fill_drain();

    check_word("result word count", 32'(result_words.size()), 32'(3 * STALL_PASSES));
    for (int pass = 0; pass < STALL_PASSES; pass++) begin
      check_gap($sformatf("pass %0d, marker A to B across the me.sad run with %0d stalling fill words", pass,
                          sad_stalls[pass]), marker_gap(3 * pass), RUN_CYCLES + sad_stalls[pass]);
      check_gap($sformatf("pass %0d, marker B to C across the straight-line run", pass),
                marker_gap(3 * pass + 1), RUN_CYCLES);
    end
    $display("fill stall passes %0d, marker gaps checked %0d", STALL_PASSES, 2 * STALL_PASSES);
  endtask

  // --------------------------------------------------------------------------
  // Test: core behind a me.sad read held by a fill write
  // --------------------------------------------------------------------------
  // held_sad_vld.S and held_sad_out.S send a marker twelve no-operations
  // ahead of three me.sad on vector register 0: a clear on row X, then A
  // and B on row R, B with commit and dy 1. One fill word into row R, bank
  // 0 to 3, is taken at a swept number of cycles after the marker, so that
  // its write falls before A's read, meets it, meets B's or falls after
  // both. A read that meets the write returns the old row, so the best word
  // is that of A and B both reading the new row, of A the old and B the
  // new, or of both the old, and it changes with the placement in that
  // order, A old and B new at exactly one placement. Only that write holds
  // B's read, so the core stalls once there, whatever instruction is in
  // EX. In held_sad_vld.S the me.vld right behind B rewrites quarters 0
  // and 1 of vector register 0, and B must compare the register as loaded.
  // In held_sad_out.S a me.out of x0 stands in its place, and its word
  // leaves one cycle later with the stall.
  localparam int        HELD_ROW_X    = 17;
  localparam int        HELD_ROW_R    = 42;
  localparam bit [31:0] HELD_MARKER   = 32'h4D33_A5C3;
  localparam int        HELD_VLD_WORD = 64;
  localparam int        HELD_FIRST    = 7;
  localparam int        HELD_LAST     = 19;
  localparam int        HELD_AROUND   = 4;
  localparam int        HELD_TRIES    = 64;

  // The me.out after B in held_sad_out.S is the sixteenth instruction
  // after the marker's me.out, past twelve no-operations and three me.sad,
  // each issued in one cycle
  localparam int        HELD_NOPS = 12;
  localparam int        HELD_GAP  = HELD_NOPS + 3 + 1;

  typedef enum int {
    HELD_BOTH_NEW,
    HELD_A_OLD,
    HELD_BOTH_OLD,
    HELD_UNDECIDED
  } held_outcome_t;

  typedef bit [31:0] held_row_t [8];
  typedef bit [31:0] held_vector_t [4];

  localparam string HELD_OUTCOME_NAMES [4] = '{"A and B new", "A old and B new", "A and B old", "none"};
  localparam string HELD_FORM_NAMES [2]    = '{"me.vld", "me.out"};
  localparam string HELD_PROGRAMS [2]      = '{"tests/cases/held_sad_vld.hex", "tests/cases/held_sad_out.hex"};

  // Cycles in which S1 holds its read, seen inside the design only
  int held_sad_cycles;

`ifndef PORTS_ONLY
  always @(posedge clk) begin
    if (dut.sad_hold === 1'b1) held_sad_cycles++;
  end
`endif

  // Lane sums of a row read at offset 0 against a vector register
  // (specification section 5)
  function automatic lane_sums_t held_row_sums(held_row_t row, held_vector_t vector);
    lane_sums_t sums;
    bit [7:0]   current;
    bit [7:0]   candidate;
    for (int lane = 0; lane < me_pkg::LANES; lane++) begin
      sums[lane] = '0;
      for (int pixel = 0; pixel < 16; pixel++) begin
        current    = vector[pixel / 4][8 * (pixel % 4) +: 8];
        candidate  = row[(lane + pixel) / 4][8 * ((lane + pixel) % 4) +: 8];
        sums[lane] += (current > candidate) ? current - candidate : candidate - current;
      end
    end
    return sums;
  endfunction

  // Best word after the clear on row X and A, then B's commit (section 6.1)
  function automatic bit [31:0] held_best_word(held_row_t row_x, held_row_t row_a, held_row_t row_b,
                                               held_vector_t vector, held_vector_t vector_b);
    lane_sums_t sums_x;
    lane_sums_t sums_a;
    lane_sums_t sums_b;
    bit [15:0]  total;
    bit [15:0]  lowest;
    int         lowest_lane;
    sums_x = held_row_sums(row_x, vector);
    sums_a = held_row_sums(row_a, vector);
    sums_b = held_row_sums(row_b, vector_b);
    lowest      = 16'hFFFF;
    lowest_lane = 0;
    for (int lane = 0; lane < me_pkg::LANES; lane++) begin
      total = sums_x[lane] + sums_a[lane] + sums_b[lane];
      if (total < lowest) begin
        lowest      = total;
        lowest_lane = lane;
      end
    end
    return {lowest, 8'd1, 8'(lowest_lane - 8)};
  endfunction

  // Words of the three outcomes, and the words of B against the rewritten
  // register, which none may share
  function automatic bit held_words(held_row_t row_x, held_row_t row_old, held_row_t row_new,
                                    held_vector_t vector, held_vector_t rewritten,
                                    output bit [31:0] allowed [3], output bit [31:0] wrong [3]);
    allowed[HELD_BOTH_NEW] = held_best_word(row_x, row_new, row_new, vector, vector);
    allowed[HELD_A_OLD]    = held_best_word(row_x, row_old, row_new, vector, vector);
    allowed[HELD_BOTH_OLD] = held_best_word(row_x, row_old, row_old, vector, vector);
    wrong[HELD_BOTH_NEW]   = held_best_word(row_x, row_new, row_new, vector, rewritten);
    wrong[HELD_A_OLD]      = held_best_word(row_x, row_old, row_new, vector, rewritten);
    wrong[HELD_BOTH_OLD]   = held_best_word(row_x, row_old, row_old, vector, rewritten);
    for (int first = 0; first < 3; first++) begin
      for (int second = 0; second < 3; second++) begin
        if (first != second && allowed[first] == allowed[second]) return 1'b0;
        if (allowed[first] == wrong[second]) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Data words 0 to words - 1 into data memory, vector register 0 from the
  // first four, and the me.vld's two new quarters from words 64 and 65
  task automatic held_vectors(int words, output held_vector_t vector, output held_vector_t rewritten);
    for (int index = 0; index < words; index++) begin
      block_words[index] = random_word();
      queue_fill(12'h800 + 12'(index), block_words[index]);
    end
    foreach (vector[quarter]) vector[quarter] = block_words[quarter];
    rewritten = vector;
    for (int quarter = 0; quarter < 2; quarter++) begin
      do rewritten[quarter] = random_word(); while (rewritten[quarter] == vector[quarter]);
      queue_fill(12'h800 + 12'(HELD_VLD_WORD + quarter), rewritten[quarter]);
    end
  endtask

  // A new word for one bank of row R, drawn until the outcomes' words tell
  // them apart
  function automatic bit held_bank_word(held_row_t row_x, held_row_t row_old, held_vector_t vector,
                                        held_vector_t rewritten, int bank, output bit [31:0] new_word,
                                        output bit [31:0] allowed [3], output bit [31:0] wrong [3]);
    held_row_t row_new;

    for (int attempt = 0; attempt < HELD_TRIES; attempt++) begin
      row_new       = row_old;
      row_new[bank] = random_word();
      new_word      = row_new[bank];
      if (row_new[bank] != row_old[bank]
          && held_words(row_x, row_old, row_new, vector, rewritten, allowed, wrong)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Outcome whose word the best word is
  function automatic held_outcome_t held_outcome(bit [31:0] best, bit [31:0] allowed [3]);
    for (int outcome = 0; outcome < 3; outcome++) begin
      if (best == allowed[outcome]) return held_outcome_t'(outcome);
    end
    return HELD_UNDECIDED;
  endfunction

  // Outcome due at a placement: both new before the collision, A old and B
  // new at it, both old after it
  function automatic held_outcome_t held_expected(int delay, int collision);
    return delay < collision ? HELD_BOTH_NEW : delay == collision ? HELD_A_OLD : HELD_BOTH_OLD;
  endfunction

  // One run of a program with row R as loaded and the fill word taken
  // delay cycles after the marker. With spare_row set, a random word into
  // bank 7 of that row follows it in the next cycle. The result words are
  // left in result_words and result_times.
  task automatic held_run(held_row_t row_old, int bank, bit [31:0] new_word, int delay, string what,
                          int spare_row = -1);
    real target;
    int  taken;

    foreach (row_old[index]) queue_fill(reference_address(HELD_ROW_R, index), row_old[index]);
    fill_drain();
    result_words.delete();
    result_times.delete();
    held_sad_cycles = 0;
    reg_set(REG_CTRL, 1);
    wait_results(1, 1'b1, {what, ", marker"});
    if (result_words.size() == 0) return;

    // Queued just after the falling edge before the one at which the
    // driver offers it, and taken at the rising edge after that
    target = result_times[0] + (real'(delay) - 1.5) * clk_period;
    while ($realtime < target - clk_period / 4.0) @(negedge clk);
    if ($realtime > target + clk_period / 4.0) begin
      fail($sformatf("%s: the bench saw the marker too late to place the fill word", what));
    end
    #1;
    queue_fill(reference_address(HELD_ROW_R, bank), new_word);
    if (spare_row >= 0) queue_fill(reference_address(spare_row, 7), random_word());
    @(posedge clk);
    @(posedge clk);
    #1;
    taken = $rtoi(($realtime - 1.0 - result_times[0]) / clk_period + 0.5);
    checks++;
    if (!(sampled_valid && sampled_ready) || taken != delay) begin
      fail($sformatf("%s: fill word not taken %0d cycles after the marker", what, delay));
    end
    if (spare_row >= 0) begin
      @(posedge clk);
      #1;
      checks++;
      if (!(sampled_valid && sampled_ready)) begin
        fail($sformatf("%s: word into row %0d not taken right after the fill word", what, spare_row));
      end
    end

    wait_halted(2000, what);
    repeat (10) @(negedge clk);
  endtask

  task automatic test_held_sad();
    held_row_t     row_x;
    held_row_t     row_old;
    held_vector_t  vector;
    held_vector_t  rewritten;
    bit [31:0]     new_words [4];
    bit [31:0]     allowed [4][3];
    bit [31:0]     wrong [4][3];
    held_outcome_t outcomes [2][4][HELD_FIRST:HELD_LAST];
    int            collision [2][4];
    int            words;
    int            expected_gap;
    bit            found;
    bit            shaped;
    bit [31:0]     best;
    string         what;
    string         expected_list;
    string         seen_as;

    start_bench();
    port_watch         = 1'b1;
    fill_latency_limit = 3;

    // Vector registers 0 to 15 from data words 0 to 63, the me.vld's
    // quarters from words 64 and 65, rows X and R in all eight banks
    held_vectors(64, vector, rewritten);
    for (int bank = 0; bank < 8; bank++) begin
      row_x[bank]   = random_word();
      row_old[bank] = random_word();
      queue_fill(reference_address(HELD_ROW_X, bank), row_x[bank]);
      queue_fill(reference_address(HELD_ROW_R, bank), row_old[bank]);
    end
    fill_drain();

    // One new word a bank, drawn until the outcomes' words tell them apart
    for (int bank = 0; bank < 4; bank++) begin
      found = held_bank_word(row_x, row_old, vector, rewritten, bank, new_words[bank], allowed[bank], wrong[bank]);
      if (!found) fail($sformatf("no word for bank %0d of row %0d within %0d tries tells the outcomes apart",
                                 bank, HELD_ROW_R, HELD_TRIES));
    end

    reg_set(REG_PARAM0, HELD_ROW_X);
    reg_set(REG_PARAM1, HELD_ROW_R);

    for (int form = 0; form < 2; form++) begin
      load_program(HELD_PROGRAMS[form]);
      words = (form == 0) ? 3 : 4;
      for (int bank = 0; bank < 4; bank++) begin
        expected_list = $sformatf("0x%08h (%s), 0x%08h (%s) or 0x%08h (%s)",
                                  allowed[bank][0], HELD_OUTCOME_NAMES[0], allowed[bank][1], HELD_OUTCOME_NAMES[1],
                                  allowed[bank][2], HELD_OUTCOME_NAMES[2]);
        for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
          what = $sformatf("%s form, fill word to bank %0d of row %0d taken %0d cycles after the marker",
                           HELD_FORM_NAMES[form], bank, HELD_ROW_R, delay);
          held_run(row_old, bank, new_words[bank], delay, what);

          // Best word
          outcomes[form][bank][delay] = HELD_UNDECIDED;
          check_word({what, ", result word count"}, 32'(result_words.size()), 32'(words));
          if (result_words.size() != words) continue;
          check_word({what, ", marker"}, result_words[0], HELD_MARKER);
          best = result_words[words - 1];
          outcomes[form][bank][delay] = held_outcome(best, allowed[bank]);
          checks++;
          if (outcomes[form][bank][delay] == HELD_UNDECIDED) begin
            seen_as = "";
            for (int outcome = 0; outcome < 3; outcome++) begin
              if (best == wrong[bank][outcome]) begin
                seen_as = {seen_as, seen_as == "" ? " (" : ", or ", HELD_OUTCOME_NAMES[outcome]};
              end
            end
            if (seen_as != "") seen_as = {seen_as, ", with B against vector register 0 as the me.vld rewrote it)"};
            fail($sformatf("%s: best word 0x%08h%s, expected %s", what, best, seen_as, expected_list));
            continue;
          end

          // Cycles from the marker to the first word after B, one more
          // for the me.vld before it in its form and one more for the stall
          check_word({what, ", word after B"}, result_words[1], 32'h0);
          expected_gap = HELD_GAP + ((form == 0) ? 1 : 0)
                         + ((outcomes[form][bank][delay] == HELD_A_OLD) ? 1 : 0);
          check_gap($sformatf("%s, marker to the word after %s (%s)", what, form == 0 ? "the me.vld" : "B",
                              HELD_OUTCOME_NAMES[outcomes[form][bank][delay]]), marker_gap(0), expected_gap);
          if (form == 1) begin
            check_word({what, ", second word after B"}, result_words[2], 32'h0);
            check_gap({what, ", between the two words after B"}, marker_gap(1), 1);
          end
`ifndef PORTS_ONLY
          check_word({what, ", cycles with the S1 read held"}, 32'(held_sad_cycles),
                     (outcomes[form][bank][delay] == HELD_A_OLD) ? 1 : 0);
`endif
        end

        // Both new before one placement, A old and B new at it, both old
        // after it, with HELD_AROUND placements or more on each side
        collision[form][bank] = -1;
        shaped = 1'b1;
        for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
          if (outcomes[form][bank][delay] == HELD_A_OLD) begin
            if (collision[form][bank] >= 0) shaped = 1'b0;
            collision[form][bank] = delay;
          end
        end
        for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
          if (collision[form][bank] < 0 || outcomes[form][bank][delay] != held_expected(delay, collision[form][bank])) begin
            shaped = 1'b0;
          end
        end
        checks++;
        if (!shaped) begin
          fail($sformatf("%s form, bank %0d: outcomes by placement %s, %s", HELD_FORM_NAMES[form], bank,
                         held_sequence(outcomes[form][bank]),
                         "not A and B new, then A old and B new once, then A and B old"));
        end else if (collision[form][bank] - HELD_FIRST < HELD_AROUND
                     || HELD_LAST - collision[form][bank] < HELD_AROUND) begin
          fail($sformatf("%s form, bank %0d: the write meets A's read %0d cycles after the marker, %s %0d",
                         HELD_FORM_NAMES[form], bank, collision[form][bank],
                         "placements before or after it fewer than", HELD_AROUND));
        end
        $display("%s form, bank %0d: outcomes from %0d to %0d cycles after the marker %s",
                 HELD_FORM_NAMES[form], bank, HELD_FIRST, HELD_LAST, held_sequence(outcomes[form][bank]));
      end
    end

    // The write meets A's read at one placement, the same in both forms
    for (int bank = 0; bank < 4; bank++) begin
      checks++;
      if (collision[0][bank] != collision[0][0] || collision[1][bank] != collision[0][0]) begin
        fail($sformatf("bank %0d: the write meets A's read at %s in the me.vld form and at %s in %s %s", bank,
                       held_placement(collision[0][bank]), held_placement(collision[1][bank]),
                       "the me.out form, for bank 0 in the me.vld form at", held_placement(collision[0][0])));
      end
    end
    $display("held me.sad placements %0d, the fill write meets A's read at %s",
             2 * 4 * (HELD_LAST - HELD_FIRST + 1), held_placement(collision[0][0]));
  endtask

  function automatic string held_placement(int delay);
    if (delay < 0) return "no placement";
    return $sformatf("%0d cycles after the marker", delay);
  endfunction

  // Outcomes of a sweep as one letter a placement: n both new, a A old and
  // B new, o both old, x none
  function automatic string held_sequence(held_outcome_t outcomes [HELD_FIRST:HELD_LAST]);
    string letters;
    letters = "";
    for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
      case (outcomes[delay])
        HELD_BOTH_NEW: letters = {letters, "n"};
        HELD_A_OLD:    letters = {letters, "a"};
        HELD_BOTH_OLD: letters = {letters, "o"};
        default:       letters = {letters, "x"};
      endcase
    end
    return letters;
  endfunction

  // --------------------------------------------------------------------------
  // Test: each kind of instruction behind a held me.sad read
  // --------------------------------------------------------------------------
  // held_sad_effects.S runs the three me.sad of held_sad_vld.S and puts, by
  // form, a taken branch, a jal, a store, a load, a me.vld, a me.out, a
  // me.best or an EBREAK right behind B. The fill word into row R is swept
  // as in held_sad, and a word into a row that no me.sad reads follows it
  // in the next cycle. A deferred write keeps both in the buffer for one
  // cycle, which the port shows as fill_ready at 0, so the first placement
  // with a deferral is the one at which the write meets A's read and holds
  // B's. The forms with a best word must show A old and B new there. The
  // instruction behind B must take effect once, in program order and one
  // cycle later at that placement.
  localparam string     EFFECT_PROGRAM    = "tests/cases/held_sad_effects.hex";
  localparam int        EFFECT_FORMS      = 8;
  localparam int        EFFECT_SPARE_ROW  = 100;
  localparam int        EFFECT_LOAD_WORD  = 66;
  localparam bit [8:0]  EFFECT_STORE_WORD = 9'd300;
  localparam bit [31:0] EFFECT_TARGET     = 32'h7A26_E71C;
  localparam bit [31:0] EFFECT_OUT_WORD   = 32'h0C7E_5A11;
  localparam bit [31:0] EFFECT_STORE_NEW  = 32'h51A7_E2D4;

  typedef enum int {
    EFFECT_BRANCH,
    EFFECT_JAL,
    EFFECT_STORE,
    EFFECT_LOAD,
    EFFECT_VLD,
    EFFECT_OUT,
    EFFECT_BEST,
    EFFECT_EBREAK
  } effect_form_t;

  localparam string EFFECT_NAMES [EFFECT_FORMS] = '{"taken branch", "jal", "store", "load", "me.vld", "me.out",
                                                    "me.best", "EBREAK"};

  // Cycles from the marker to the first word after B without a stall. The
  // instruction behind B issues 16 cycles after the marker. A taken branch
  // or jump costs two cycles, a load its use one, a me.vget waits for the
  // me.vld's write, and a me.best waits until B has left the tracker.
  localparam int EFFECT_GAPS [EFFECT_FORMS] = '{19, 19, 19, 18, 20, 16, 25, 0};

  // Signals counted inside the design, and the cycles in which each must
  // fire for the instruction behind B, by form
  typedef enum int {
    COUNT_REDIRECT,
    COUNT_PUSH,
    COUNT_TAKE,
    COUNT_EBREAK,
    COUNT_PORT0,
    COUNT_PORT1
  } effect_count_t;

  localparam int    EFFECT_SIGNALS = 6;
  localparam string EFFECT_SIGNAL_NAMES [EFFECT_SIGNALS] = '{"redirect", "res_push", "best_take", "ebreak_in_execute",
                                                            "data memory port 0 select",
                                                            "data memory port 1 select"};

  localparam int EFFECT_EXPECTED [EFFECT_FORMS][EFFECT_SIGNALS] = '{
    '{1, 0, 0, 0, 0, 0},
    '{1, 0, 0, 0, 0, 0},
    '{0, 0, 0, 0, 1, 0},
    '{0, 0, 0, 0, 0, 1},
    '{0, 0, 0, 0, 1, 1},
    '{0, 1, 0, 0, 0, 0},
    '{0, 0, 1, 0, 0, 0},
    '{0, 0, 0, 1, 0, 0}
  };

  // Window from the cycle after B's issue until the instruction behind it
  // leaves EX
  effect_form_t effect_form;
  int           effect_counts [EFFECT_SIGNALS];
  int           effect_issues;
  bit           effect_open;
  bit           effect_window;
  int           effect_cycles;
  int           effect_held;
  int           effect_reads;
  bit           effect_first_held;
  bit           effect_first_kind;
  bit           effect_port0_write;
  bit [8:0]     effect_port0_addr;
  bit [31:0]    effect_port0_data;
  bit [8:0]     effect_port1_addr;

  function automatic void effect_reset(effect_form_t form);
    effect_form = form;
    foreach (effect_counts[index]) effect_counts[index] = 0;
    effect_issues      = 0;
    effect_open        = 1'b0;
    effect_window      = 1'b0;
    effect_cycles      = 0;
    effect_held        = 0;
    effect_reads       = 0;
    effect_first_held  = 1'b0;
    effect_first_kind  = 1'b0;
    effect_port0_write = 1'b0;
    effect_port0_addr  = '0;
    effect_port0_data  = '0;
    effect_port1_addr  = '0;
  endfunction

`ifndef PORTS_ONLY
  function automatic bit ex_holds(effect_form_t form);
    case (form)
      EFFECT_BRANCH: return dut.u_core.ex_is_branch === 1'b1;
      EFFECT_JAL:    return dut.u_core.ex_is_jal === 1'b1;
      EFFECT_STORE:  return dut.u_core.ex_is_store === 1'b1;
      EFFECT_LOAD:   return dut.u_core.ex_is_load === 1'b1;
      EFFECT_VLD:    return dut.u_core.ex_is_vld === 1'b1;
      EFFECT_OUT:    return dut.u_core.ex_is_out === 1'b1;
      EFFECT_BEST:   return dut.u_core.ex_is_best === 1'b1;
      default:       return dut.u_core.ex_is_ebreak === 1'b1;
    endcase
  endfunction

  always @(negedge clk) begin
    effect_window = effect_open;
    if (effect_open) begin
      if (effect_cycles == 0) begin
        effect_first_kind = dut.u_core.ex_valid === 1'b1 && ex_holds(effect_form);
        effect_first_held = dut.sad_hold === 1'b1;
      end
      effect_cycles++;
      if (dut.sad_hold === 1'b1) effect_held++;
      if (dut.u_core.redirect === 1'b1) effect_counts[COUNT_REDIRECT]++;
      if (dut.u_core.res_push === 1'b1) effect_counts[COUNT_PUSH]++;
      if (dut.u_core.best_take === 1'b1) effect_counts[COUNT_TAKE]++;
      if (dut.u_core.ebreak_in_execute === 1'b1) effect_counts[COUNT_EBREAK]++;
      if (dut.u_core.ex_valid !== 1'b1 || dut.u_core.execute_stall !== 1'b1) effect_open = 1'b0;
    end
    if (dut.u_core.sad_issue === 1'b1 && dut.sad_hold !== 1'b1) begin
      effect_issues++;
      if (effect_issues == 3) effect_open = 1'b1;
    end
    if (dut.u_ref_addr.s1_read === 1'b1) effect_reads++;
  end

  // Macro accesses at the port clocks, as the port watch takes them
  always @(posedge dut.u_dmem.u_macro.clk0) begin
    if (effect_window && dut.u_dmem.u_macro.csb0 === 1'b0) begin
      effect_counts[COUNT_PORT0]++;
      effect_port0_write = dut.u_dmem.u_macro.web0 === 1'b0;
      effect_port0_addr  = dut.u_dmem.u_macro.addr0;
      effect_port0_data  = dut.u_dmem.u_macro.din0;
    end
  end

  always @(posedge dut.u_dmem.u_macro.clk1) begin
    if (effect_window && dut.u_dmem.u_macro.csb1 === 1'b0) begin
      effect_counts[COUNT_PORT1]++;
      effect_port1_addr = dut.u_dmem.u_macro.addr1;
    end
  end
`endif

  // Words that the form sends after the marker, the best word last
  function automatic void effect_words(effect_form_t form, bit [31:0] link, bit [31:0] load_word,
                                       held_vector_t rewritten, bit [31:0] best, ref bit [31:0] words [$]);
    words.delete();
    words.push_back(HELD_MARKER);
    case (form)
      EFFECT_BRANCH: words.push_back(EFFECT_TARGET);
      EFFECT_JAL: begin
        words.push_back(link);
        words.push_back(link);
      end
      EFFECT_STORE:  words.push_back(EFFECT_STORE_NEW);
      EFFECT_LOAD:   words.push_back(load_word);
      EFFECT_VLD: begin
        words.push_back(rewritten[0]);
        words.push_back(rewritten[1]);
      end
      EFFECT_OUT:    words.push_back(EFFECT_OUT_WORD);
      default: ;
    endcase
    if (form != EFFECT_EBREAK) words.push_back(best);
  endfunction

  // One letter a placement: d deferred, - not
  function automatic string effect_deferrals(bit deferred [HELD_FIRST:HELD_LAST]);
    string letters;
    letters = "";
    for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) letters = {letters, deferred[delay] ? "d" : "-"};
    return letters;
  endfunction

  task automatic test_held_sad_effects();
    held_row_t     row_x;
    held_row_t     row_old;
    held_vector_t  vector;
    held_vector_t  rewritten;
    bit [31:0]     new_words [4];
    bit [31:0]     allowed [4][3];
    bit [31:0]     wrong [4][3];
    bit [31:0]     load_word;
    bit [31:0]     link;
    bit [31:0]     expected [$];
    held_outcome_t outcomes [EFFECT_FORMS][HELD_FIRST:HELD_LAST];
    bit            deferred [EFFECT_FORMS][HELD_FIRST:HELD_LAST];
    int            collision [EFFECT_FORMS];
    int            full_before;
    int            links;
    int            bank;
    int            draws;
    bit            found_all;
    bit            held;
    bit            shaped;
    bit [31:0]     best;
    string         what;
    string         form_name;

    start_bench();
    port_watch         = 1'b1;
    fill_latency_limit = 3;

    // Vector register 0 from data words 0 to 3, the me.vld's quarters from
    // words 64 and 65, the load's word 66, rows X and R in all eight banks
    held_vectors(4, vector, rewritten);

    // A load that port 1 does not perform would return the word of the
    // last read there, which is word 1 or 3
    do load_word = random_word(); while (load_word == vector[1] || load_word == vector[3]);
    queue_fill(12'h800 + 12'(EFFECT_LOAD_WORD), load_word);

    // Rows X and R, and one new word for each of banks 0 to 3, drawn until
    // the outcomes' words tell them apart in all four banks
    draws = 0;
    do begin
      foreach (row_x[index]) row_x[index] = random_word();
      foreach (row_old[index]) row_old[index] = random_word();
      found_all = 1'b1;
      for (int index = 0; index < 4; index++) begin
        found_all &= held_bank_word(row_x, row_old, vector, rewritten, index, new_words[index], allowed[index],
                                    wrong[index]);
      end
      draws++;
    end while (!found_all && draws < HELD_TRIES);
    if (!found_all) fail($sformatf("no rows X and R within %0d draws let a word in each of banks 0 to 3 %s",
                                   HELD_TRIES, "tell the outcomes apart"));
    for (int index = 0; index < 8; index++) begin
      queue_fill(reference_address(HELD_ROW_X, index), row_x[index]);
      queue_fill(reference_address(HELD_ROW_R, index), row_old[index]);
    end
    fill_drain();

    // The jal's link is the address after the only jal that writes ra
    load_program(EFFECT_PROGRAM);
    links = 0;
    link  = '0;
    foreach (program_image[index]) begin
      if (program_image[index][11:0] == 12'h0EF) begin
        links++;
        link = 32'(4 * index + 4);
      end
    end
    check_word({EFFECT_PROGRAM, ", jal instructions that write ra"}, 32'(links), 1);
    reg_set(REG_PARAM1, HELD_ROW_R);

    for (int form = 0; form < EFFECT_FORMS; form++) begin
      form_name = EFFECT_NAMES[form];
      bank      = form % 4;
      reg_set(REG_PARAM0, HELD_ROW_X | (form << 8));
      for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
        what = $sformatf("%s form, fill word to bank %0d of row %0d taken %0d cycles after the marker",
                         form_name, bank, HELD_ROW_R, delay);
        effect_reset(effect_form_t'(form));
        full_before = fill_full_cycles;
        held_run(row_old, bank, new_words[bank], delay, what, EFFECT_SPARE_ROW);

        // Deferral seen at the port, the first of the sweep holding B
        deferred[form][delay] = fill_full_cycles != full_before;
        checks++;
        if (fill_full_cycles - full_before > 1) begin
          fail($sformatf("%s: fill buffer full in %0d cycles, expected 0 or 1", what,
                         fill_full_cycles - full_before));
        end
        held = deferred[form][delay] && (delay == HELD_FIRST || !deferred[form][delay - 1]);

        // Best word, from which the outcome follows
        outcomes[form][delay] = HELD_UNDECIDED;
        best = '0;
        if (form != EFFECT_EBREAK && result_words.size() > 0) begin
          best = result_words[result_words.size() - 1];
          outcomes[form][delay] = held_outcome(best, allowed[bank]);
          checks++;
          if (outcomes[form][delay] == HELD_UNDECIDED) begin
            fail($sformatf("%s: best word 0x%08h, expected 0x%08h (%s), 0x%08h (%s) or 0x%08h (%s)", what, best,
                           allowed[bank][0], HELD_OUTCOME_NAMES[0], allowed[bank][1], HELD_OUTCOME_NAMES[1],
                           allowed[bank][2], HELD_OUTCOME_NAMES[2]));
          end else if ((outcomes[form][delay] == HELD_A_OLD) != held) begin
            fail($sformatf("%s: best word of %s, but the fill port shows %s", what,
                           HELD_OUTCOME_NAMES[outcomes[form][delay]],
                           held ? "the first deferral of the sweep" : "no first deferral"));
          end
        end

        // Words in program order, each once, and the stall before the first
        // word after B
        effect_words(effect_form_t'(form), link, load_word, rewritten, best, expected);
        check_word({what, ", result word count"}, 32'(result_words.size()), 32'(expected.size()));
        for (int index = 0; index < expected.size() && index < result_words.size(); index++) begin
          check_word($sformatf("%s, result word %0d", what, index), result_words[index], expected[index]);
        end
        if (form != EFFECT_EBREAK && result_words.size() >= 2) begin
          check_gap($sformatf("%s, marker to the first word after B%s", what, held ? " with B held" : ""),
                    marker_gap(0), EFFECT_GAPS[form] + (held ? 1 : 0));
        end

`ifndef PORTS_ONLY
        // Each effect in exactly one cycle, and the wait in EX while S1 holds
        check_word({what, ", me.sad issued"}, 32'(effect_issues), 3);
        check_word({what, ", rows read in S1"}, 32'(effect_reads), 3);
        checks++;
        if (!effect_first_kind) fail($sformatf("%s: EX does not hold the %s in the cycle after B's issue", what,
                                               form_name));
        checks++;
        if (effect_open || effect_cycles == 0) fail($sformatf("%s: the %s did not leave EX", what, form_name));
        for (int signal = 0; signal < EFFECT_SIGNALS; signal++) begin
          check_word($sformatf("%s, cycles with %s while the %s was in EX", what, EFFECT_SIGNAL_NAMES[signal],
                               form_name), 32'(effect_counts[signal]), 32'(EFFECT_EXPECTED[form][signal]));
        end
        check_word({what, ", cycles with the S1 read held"}, 32'(held_sad_cycles), held ? 1 : 0);
        checks++;
        if (held && !(effect_first_held && effect_held == 1 && effect_cycles >= 2)) begin
          fail($sformatf("%s: the %s did not wait in EX for the one cycle in which S1 held B's read", what,
                         form_name));
        end
        case (form)
          EFFECT_STORE: begin
            checks++;
            if (!effect_port0_write || effect_port0_addr != EFFECT_STORE_WORD
                || effect_port0_data != EFFECT_STORE_NEW) begin
              fail($sformatf("%s: port 0 %s of 0x%08h to word %0d, expected the store of 0x%08h to word %0d",
                             what, effect_port0_write ? "write" : "read", effect_port0_data, effect_port0_addr,
                             EFFECT_STORE_NEW, EFFECT_STORE_WORD));
            end
          end
          EFFECT_LOAD: check_word({what, ", port 1 word"}, 32'(effect_port1_addr), EFFECT_LOAD_WORD);
          EFFECT_VLD: begin
            checks++;
            if (effect_port0_write || effect_port0_addr != 9'(HELD_VLD_WORD)) begin
              fail($sformatf("%s: port 0 %s of word %0d, expected a read of word %0d", what,
                             effect_port0_write ? "write" : "read", effect_port0_addr, HELD_VLD_WORD));
            end
            check_word({what, ", port 1 word"}, 32'(effect_port1_addr), HELD_VLD_WORD + 1);
          end
          default: ;
        endcase
`endif
      end

      // One pair of deferrals, at A's read and at B's, and the outcomes of
      // held_sad around them
      collision[form] = -1;
      shaped = 1'b1;
      for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
        if (deferred[form][delay] && (delay == HELD_FIRST || !deferred[form][delay - 1])) begin
          if (collision[form] >= 0) shaped = 1'b0;
          collision[form] = delay;
        end
      end
      for (int delay = HELD_FIRST; delay <= HELD_LAST; delay++) begin
        if (collision[form] < 0
            || deferred[form][delay] != (delay == collision[form] || delay == collision[form] + 1)) begin
          shaped = 1'b0;
        end
        if (form != EFFECT_EBREAK
            && (collision[form] < 0 || outcomes[form][delay] != held_expected(delay, collision[form]))) begin
          shaped = 1'b0;
        end
      end
      checks++;
      if (!shaped) begin
        fail($sformatf("%s form: deferrals by placement %s and outcomes %s, %s", form_name,
                       effect_deferrals(deferred[form]), form == EFFECT_EBREAK ? "unseen" : held_sequence(outcomes[form]),
                       "not two deferrals in a row with A old and B new at the first"));
      end else if (collision[form] - HELD_FIRST < HELD_AROUND || HELD_LAST - collision[form] < HELD_AROUND) begin
        fail($sformatf("%s form: the write meets A's read %0d cycles after the marker, %s %0d", form_name,
                       collision[form], "placements before or after it fewer than", HELD_AROUND));
      end
      $display("%s form: deferrals from %0d to %0d cycles after the marker %s, outcomes %s", form_name, HELD_FIRST,
               HELD_LAST, effect_deferrals(deferred[form]),
               form == EFFECT_EBREAK ? "not sent" : held_sequence(outcomes[form]));
    end

    // The same placement in every form
    for (int form = 1; form < EFFECT_FORMS; form++) begin
      checks++;
      if (collision[form] != collision[0]) begin
        fail($sformatf("the write meets A's read at %s in the %s form and at %s in the %s form",
                       held_placement(collision[form]), EFFECT_NAMES[form], held_placement(collision[0]),
                       EFFECT_NAMES[0]));
      end
    end
    $display("held me.sad effect placements %0d, the fill write meets A's read at %s",
             EFFECT_FORMS * (HELD_LAST - HELD_FIRST + 1), held_placement(collision[0]));
  endtask

  // --------------------------------------------------------------------------
  // Test: EBREAK behind a me.sad in flight
  // --------------------------------------------------------------------------
  // An EBREAK halts the core once all older instructions have completed,
  // and a me.sad completes in S6, where its row is accumulated. The lanes'
  // accumulators are kept across a halt. Reference rows 0 to 31 hold 255 in every pixel and data
  // words 0 to 63 hold 0, so every row adds 16 x 255 = 4,080 in each lane.
  // ebreak_drain_first.S clears on row 0, waits with a me.best, adds row 0
  // again and halts N no-operations later, N from PARAM0. Once it has
  // halted, ebreak_drain_second.S adds row 0 once more, commits with dy 0
  // and sends the best word: cost 12,240 at dx -8, where the lowest lane
  // wins the tie. A halt that drops the first program's last row leaves
  // cost 8,160.
  localparam string     DRAIN_FIRST      = "tests/cases/ebreak_drain_first.hex";
  localparam string     DRAIN_SECOND     = "tests/cases/ebreak_drain_second.hex";
  localparam int        DRAIN_SPACINGS   = 8;
  localparam int        DRAIN_HALT_LIMIT = 200;
  localparam bit [15:0] DRAIN_ROW_SUM    = 16'(16 * 255);

  // Best word after rows accumulated in every lane, committed with dy 0
  function automatic bit [31:0] drain_best_word(int rows);
    return {16'(rows * DRAIN_ROW_SUM), 8'd0, 8'(-8)};
  endfunction

  task automatic test_ebreak_drain();
    bit [31:0]   expected;
    int unsigned start;
    int unsigned halt_cycles;
    string       what;

    start_bench();
    for (int index = 0; index < 256; index++) queue_fill(12'(index), 32'hFFFF_FFFF);
    for (int index = 0; index < 64; index++) queue_fill(12'h800 + 12'(index), 32'h0);
    fill_drain();
    expected = drain_best_word(3);

    for (int spacing = 0; spacing < DRAIN_SPACINGS; spacing++) begin
      what = $sformatf("%0d no-operations between the last me.sad and the EBREAK", spacing);

      // First program, halted within the limit with RUN cleared
      load_program(DRAIN_FIRST);
      result_words.delete();
      reg_set(REG_PARAM0, spacing);
      start = cycle;
      reg_set(REG_CTRL, 1);
      wait_halted(DRAIN_HALT_LIMIT, {what, ", first program"});
      halt_cycles = cycle - start;
      expect_reg(REG_CTRL, 32'h0, {what, ", CTRL after the first program's halt"});
      check_word({what, ", result words of the first program"}, 32'(result_words.size()), 0);

      // Second program on the kept accumulators
      load_program(DRAIN_SECOND);
      reg_set(REG_CTRL, 1);
      wait_halted(DRAIN_HALT_LIMIT, {what, ", second program"});
      repeat (10) @(negedge clk);
      check_word({what, ", result word count"}, 32'(result_words.size()), 1);
      if (result_words.size() == 0) continue;
      check_word({what, ", best word of the second program"}, result_words[0], expected);
      $display("%s: HALTED read %0d cycles after the RUN write began, best word 0x%08h", what,
               halt_cycles, result_words[0]);
    end
    $display("EBREAK spacings %0d, best word due 0x%08h, 0x%08h if the last row is dropped", DRAIN_SPACINGS,
             expected, drain_best_word(2));
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial watchdog(3000);

  initial begin : run
    low_edges         = 0;
    reset_edges       = 0;
    high_edges        = 0;
    domain_live       = 1'b0;
    random_state      = 32'h2545_F491;
    fill_accepted     = 1'b0;
    fill_gap_percent  = 0;
    fill_accept_count = 0;
    fill_write_count  = 0;
    fill_full_cycles  = 0;
    fill_ready_errors = 0;
    fill_latency_limit = 0;
    port_watch        = 1'b0;
    ack_rise_time     = -1.0;
    ack_fall_time     = -1.0;
    case_watch        = 1'b0;
    foreach (phase_counts[index]) phase_counts[index] = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "fill_busy";
    end
    $display("test %s, clk %0.2f ns", test_name, clk_period);

    case (test_name)
      "fill_busy": test_fill_busy();
      "reg_reset": test_reg_reset();
      "reset_bypass": test_reset_bypass();
`ifdef PORTS_ONLY
      "ref_reset": fail("ref_reset reads the banks inside the design, which this build leaves out");
`else
      "ref_reset": test_ref_reset();
`endif
      "illegal_offset": test_illegal_offset();
      "held_read": test_held_read();
      "reg_walk": test_reg_walk();
      "fill_stalls": test_fill_stalls();
      "held_sad": test_held_sad();
      "held_sad_effects": test_held_sad_effects();
      "ebreak_drain": test_ebreak_drain();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(negedge clk);
`ifdef PORTS_ONLY
    $display("checked %0d values, %0d fill words accepted", checks, fill_accept_count);
`else
    $display("checked %0d values, %0d fill words accepted, %0d written", checks, fill_accept_count,
             fill_write_count);
`endif
    if (fill_ready_errors > 0) begin
      $display("BENCH FAIL: fill_ready wrong in %0d cycles", fill_ready_errors);
    end
    finish_run();
  end

endmodule
