// ============================================================================
// innsbruck_me_tb.sv : self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

package innsbruck_me_tb_pkg;

  // Loops run over flat indices, so that none is unrolled by the simulator
  class bench_images;

    // Words accepted on the fill port
    bit [31:0] ref_image  [2048];
    bit [31:0] dmem_image [512];
    bit [31:0] imem_image [512];

    // Window (32 x 32) and block (16 x 16) being built, row by row
    bit [7:0] window_pixels [1024];
    bit [7:0] block_pixels  [256];

    bit [31:0] random_state;

    function new(int seed);
      random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
      if (random_state == 0) begin
        random_state = 32'h1;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Random numbers
    // ------------------------------------------------------------------------
    function bit [31:0] random_word();
      random_state ^= random_state << 13;
      random_state ^= random_state >> 17;
      random_state ^= random_state << 5;
      return random_state;
    endfunction

    function int random_below(int limit);
      return int'(random_word() % limit);
    endfunction

    function int random_range(int low, int high);
      return low + random_below(high - low + 1);
    endfunction

    // ------------------------------------------------------------------------
    // Memory images
    // ------------------------------------------------------------------------
    function void store(bit [11:0] addr, bit [31:0] data);
      if (addr < 12'h800) begin
        ref_image[addr[10:0]] = data;
      end else if (addr < 12'hA00) begin
        dmem_image[addr[8:0]] = data;
      end else if (addr < 12'hC00) begin
        imem_image[addr[8:0]] = data;
      end
    endfunction

    // Word of window row index / 8, bank index mod 8
    function bit [31:0] window_word(int index);
      return {window_pixels[4 * index + 3], window_pixels[4 * index + 2],
              window_pixels[4 * index + 1], window_pixels[4 * index]};
    endfunction

    // Word of block row index / 4, quarter index mod 4
    function bit [31:0] block_word(int index);
      return {block_pixels[4 * index + 3], block_pixels[4 * index + 2],
              block_pixels[4 * index + 1], block_pixels[4 * index]};
    endfunction

    // ------------------------------------------------------------------------
    // Windows and blocks
    // ------------------------------------------------------------------------
    function void random_window();
      for (int index = 0; index < 1024; index++) begin
        window_pixels[index] = 8'(random_word());
      end
    endfunction

    // Block cut from the window at (dy, dx), with a share of pixels moved by noise
    function void plant_block(int dy, int dx, int noise_percent);
      int value;
      int row;
      int pixel;
      for (int index = 0; index < 256; index++) begin
        row   = index / 16;
        pixel = index % 16;
        value = window_pixels[32 * (8 + dy + row) + 8 + dx + pixel];
        if (random_below(100) < noise_percent) begin
          value = value + random_range(-3, 3);
          if (value < 0) value = 0;
          if (value > 255) value = 255;
        end
        block_pixels[index] = 8'(value);
      end
    endfunction

    // Tracker cases, one a block
    function void tracker_block(int index, output int dy, output int dx, output bit fixed);
      int row;
      int pixel;
      fixed = 1'b1;
      random_window();
      case (index)

        // Exact match at (0, 0)
        0: begin
          dy = 0;
          dx = 0;
          plant_block(dy, dx, 0);
        end

        // Moving block behind the exact match
        1: begin
          dy = 3;
          dx = -5;
          plant_block(dy, dx, 20);
          fixed = 1'b0;
        end

        // Period of 3 pixels, matching at dx -6 and -3 in one commit
        2: begin
          dy = -4;
          dx = -6;
          for (int step = 0; step < 16 * 19; step++) begin
            row   = 4 + step / 19;
            pixel = step % 19;
            window_pixels[32 * row + 2 + pixel] = window_pixels[32 * row + 2 + pixel % 3];
          end
          for (int step = 0; step < 16; step++) begin
            window_pixels[32 * (4 + step) + 21] = window_pixels[32 * (4 + step) + 2] ^ 8'h80;
          end
          plant_block(dy, dx, 0);
        end

        // Equal regions at (-8, 8) and (8, -8), in commits far apart
        3: begin
          dy = -8;
          dx = 8;
          for (int step = 0; step < 256; step++) begin
            row   = step / 16;
            pixel = step % 16;
            window_pixels[32 * (16 + row) + pixel] = window_pixels[32 * row + 16 + pixel];
          end
          plant_block(dy, dx, 0);
        end

        // Period of 2 pixels, matching at dx -1 and 1
        4: begin
          dy = 5;
          dx = -1;
          for (int step = 0; step < 16 * 18; step++) begin
            row   = 13 + step / 18;
            pixel = step % 18;
            if (pixel == 0 && window_pixels[32 * row + 7] == window_pixels[32 * row + 8]) begin
              window_pixels[32 * row + 8] = window_pixels[32 * row + 7] ^ 8'h55;
            end
            window_pixels[32 * row + 7 + pixel] = window_pixels[32 * row + 7 + pixel % 2];
          end
          plant_block(dy, dx, 0);
        end

        // Moving block at the far corner
        default: begin
          dy = 8;
          dx = 8;
          plant_block(dy, dx, 15);
          fixed = 1'b0;
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Expected search result
    // ------------------------------------------------------------------------

    // Full search on the accepted images, with the tracker's tie rule
    function bit [31:0] expected_best(int window, int slot, output int ties);
      int        cost;
      int        best_cost;
      int        best_dy;
      int        best_dx;
      int        dy;
      int        dx;
      int        row;
      int        pixel;
      int        column;
      int        reference;
      int        current;
      bit [31:0] word;
      best_cost = 1 << 30;
      best_dy   = 0;
      best_dx   = 0;
      ties      = 0;
      for (int vector = 0; vector < 289; vector++) begin
        dy   = vector / 17 - 8;
        dx   = vector % 17 - 8;
        cost = 0;
        for (int index = 0; index < 256; index++) begin
          row       = index / 16;
          pixel     = index % 16;
          column    = 8 + dx + pixel;
          word      = ref_image[8 * (32 * window + 8 + dy + row) + column / 4];
          reference = word[8 * (column % 4) +: 8];
          word      = dmem_image[64 * slot + 4 * row + pixel / 4];
          current   = word[8 * (pixel % 4) +: 8];
          cost      = cost + ((reference > current) ? reference - current : current - reference);
        end
        if (cost < best_cost) begin
          best_cost = cost;
          best_dy   = dy;
          best_dx   = dx;
          ties      = 1;
        end else if (cost == best_cost) begin
          ties++;
        end
      end
      return {16'(best_cost), 8'(best_dy), 8'(best_dx)};
    endfunction

    // ------------------------------------------------------------------------
    // Lane minimum cases
    // ------------------------------------------------------------------------

    // Row whose lanes at the offset cost level + 1 below lane low, level at
    // low and level + 2 above it, against a vector row of 0, or of 0xFF when
    // inverted. Pixels offset + 9 to offset + 15 lie in every lane.
    function void lane_row(int offset, int low, int level, bit inverted, output bit [7:0] pixels [32]);
      int distance [32];
      int rest;
      int share;
      foreach (distance[pixel]) distance[pixel] = level / 16;
      rest = level % 16;
      for (int pixel = offset + 9; pixel <= offset + 15; pixel++) begin
        share           = (rest > 3) ? 3 : rest;
        distance[pixel] = distance[pixel] + share;
        rest            = rest - share;
      end
      if (low > 0) begin
        distance[offset + low - 1] = distance[offset + low - 1] + 1;
      end
      if (low < me_pkg::LANES - 1) begin
        distance[offset + low + 16] = distance[offset + low + 16] + 2;
      end
      foreach (pixels[pixel]) begin
        pixels[pixel] = inverted ? 8'(255 - distance[pixel]) : 8'(distance[pixel]);
      end
    endfunction

    // One lane of one me.sad on the accepted images. The vector row holds
    // data memory words word and word + 1 in both of its halves.
    function int row_cost(int row, int word, int offset, int lane);
      bit [31:0] data;
      int        column;
      int        reference;
      int        current;
      int        cost;
      cost = 0;
      for (int pixel = 0; pixel < 16; pixel++) begin
        column    = offset + lane + pixel;
        data      = ref_image[8 * row + column / 4];
        reference = data[8 * (column % 4) +: 8];
        data      = dmem_image[word + (pixel / 4) % 2];
        current   = data[8 * (pixel % 4) +: 8];
        cost      = cost + ((reference > current) ? reference - current : current - reference);
      end
      return cost;
    endfunction

  endclass

endpackage

module innsbruck_me_tb;

  import me_model_pkg::*;
  import innsbruck_me_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Bench limits
  // --------------------------------------------------------------------------
  localparam int MODEL_STEPS      = 400000;
  localparam int SEARCH_LIMIT     = 1100;
  localparam int ACK_LIMIT        = 40;
  localparam int ERROR_LIMIT      = 20;

  localparam bit [7:0] REG_CTRL       = 8'h00;
  localparam bit [7:0] REG_STATUS     = 8'h04;
  localparam bit [7:0] REG_PARAM0     = 8'h08;
  localparam bit [7:0] REG_PARAM1     = 8'h0C;
  localparam bit [7:0] REG_BLOCKS     = 8'h10;
  localparam bit [7:0] REG_RING_DEPTH = 8'h14;

  localparam bit [31:0] STATUS_RUNNING = 32'h1;
  localparam bit [31:0] STATUS_HALTED  = 32'h2;
  localparam bit [31:0] STATUS_EMPTY   = 32'h4;

  // Result port ready policies
  localparam int READY_LOW    = 0;
  localparam int READY_HIGH   = 1;
  localparam int READY_MOSTLY = 2;
  localparam int READY_HALF   = 3;
  localparam int READY_ONE    = 4;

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

  // 50 ns, started off the core clock's grid so that edges never meet
  initial begin
    rclk = 1'b0;
    #7.3;
    forever begin
      #25.0;
      rclk = ~rclk;
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------
  `include "innsbruck_me_ports.svh"

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  me_model     model;
  bench_images images;
  bit [31:0]   program_image [512];
  string       test_name;
  int          error_count;
  int          value_checks;
  int          model_checks;
  int unsigned cycle;
  bit          bench_live;

  // --------------------------------------------------------------------------
  // Reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string text);
    error_count++;
    $display("BENCH FAIL: %s (%0d ns, cycle %0d)", text, $time, cycle);
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors, run stopped", error_count);
      $finish;
    end
  endfunction

  function automatic void check_word(string what, bit [31:0] seen, bit [31:0] expected);
    value_checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------
  function automatic bit [31:0] random_word();
    return images.random_word();
  endfunction

  function automatic int random_below(int limit);
    return images.random_below(limit);
  endfunction

  function automatic int random_range(int low, int high);
    return images.random_range(low, high);
  endfunction

  // --------------------------------------------------------------------------
  // Cycle count and core reset tracking
  // --------------------------------------------------------------------------
  int unsigned core_low_edges;
  int unsigned core_high_edges;
  bit          core_pulse_seen;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges >= 3) begin
        core_pulse_seen = 1'b1;
      end
    end else begin
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end
  end

  function automatic bit core_in_reset();
    return (rst_n === 1'b0) || (core_pulse_seen && core_high_edges <= 3);
  endfunction

  // The domain is cleared by the third edge after the pin falls and released
  // two edges after it rises, and fill_ready rises at the edge after that.
  always @(negedge clk) begin
    if (rst_n === 1'b0 && core_low_edges >= 3) begin
      if (fill_ready !== 1'b0) fail("fill_ready is not 0 during a core reset");
      if (res_valid !== 1'b0) fail("res_valid is not 0 during a core reset");
    end else if (rst_n === 1'b1 && core_pulse_seen && core_high_edges <= 2) begin
      if (fill_ready !== 1'b0) fail("fill_ready rose before the core reset ended");
      if (res_valid !== 1'b0) fail("res_valid rose before the core reset ended");
    end else if (rst_n === 1'b1 && core_pulse_seen && core_high_edges == 3) begin
      if (fill_ready !== 1'b1) fail("fill_ready did not rise at the first edge after the core reset");
      if (res_valid !== 1'b0) fail("res_valid is 1 right after a core reset");
      core_pulse_seen = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Fill port
  // --------------------------------------------------------------------------
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
  } fill_word_t;

  typedef struct {
    bit [11:0]   addr;
    bit [31:0]   data;
    int unsigned cycle;
  } fill_record_t;

  fill_word_t   fill_queue [$];
  fill_record_t fill_log   [$];
  bit           fill_taken;
  int unsigned  fill_offer_cycle;
  int           fill_gap_percent;
  int           fill_wait_limit;
  int           fill_stall_cycles;

  function automatic void record_fill(bit [11:0] addr, bit [31:0] data, int unsigned at_cycle);
    fill_record_t entry;
    images.store(addr, data);
    model.fill(addr, data);
    entry.addr  = addr;
    entry.data  = data;
    entry.cycle = at_cycle;
    fill_log.push_back(entry);
  endfunction

  // Inputs are driven at the falling edge, so a word offered while
  // fill_ready is 1 is taken at the next rising edge.
  initial begin : fill_driver
    fill_word_t word;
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
      if (!fill_valid && fill_queue.size() > 0 && random_below(100) >= fill_gap_percent) begin
        word             = fill_queue.pop_front();
        fill_addr        = word.addr;
        fill_data        = word.data;
        fill_valid       = 1'b1;
        fill_offer_cycle = cycle;
      end
      if (core_in_reset()) begin
        fill_offer_cycle = cycle;
      end
      if (fill_valid && fill_ready !== 1'b1 && !core_in_reset()) begin
        fill_stall_cycles++;
      end
      if (fill_valid && fill_ready === 1'b1) begin
        fill_taken = 1'b1;
        record_fill(fill_addr, fill_data, cycle + 1);
      end else if (fill_valid && cycle - fill_offer_cycle > fill_wait_limit) begin
        fail($sformatf("fill word 0x%03h waited %0d cycles", fill_addr, fill_wait_limit));
        fill_offer_cycle = cycle;
      end
    end
  end

  function automatic void queue_fill(bit [11:0] addr, bit [31:0] data);
    fill_word_t word;
    word.addr = addr;
    word.data = data;
    fill_queue.push_back(word);
  endfunction

  function automatic bit fill_idle();
    return fill_queue.size() == 0 && !fill_valid;
  endfunction

  // Words are in memory three cycles after their transfer
  task automatic fill_drain();
    int unsigned start;
    start = cycle;
    while (!fill_idle()) begin
      @(negedge clk);
      if (cycle - start > 20000) begin
        fail("fill queue did not drain");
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
  } result_record_t;

  result_record_t result_log [$];
  int             ready_mode;
  bit             compare_model;
  int             model_base;
  int             model_count;
  int             blocks_count;
  bit             result_held;
  bit [31:0]      result_held_data;
  bit             core_reset_since_hold;

  function automatic void model_check_error();
    if (model.model_error) begin
      fail($sformatf("model: %s", model.model_error_text));
      model.model_error = 1'b0;
    end
  endfunction

  function automatic void compare_with_model(bit [31:0] data);
    int index;
    index = model_base + model_count;
    void'(model.run(index + 1, MODEL_STEPS));
    model_check_error();
    if (model.results.size() <= index) begin
      fail($sformatf("result word %0d (0x%08h) has no counterpart in the model", model_count, data));
    end else begin
      check_word($sformatf("result word %0d against the model", model_count), data, model.results[index]);
      model_checks++;
    end
    model_count++;
  endfunction

  function automatic void accept_result(bit [31:0] data, int unsigned at_cycle);
    result_record_t entry;
    entry.data  = data;
    entry.cycle = at_cycle;
    result_log.push_back(entry);
    blocks_count++;
    model.result_accepted();
    if (compare_model) begin
      compare_with_model(data);
    end
  endfunction

  initial begin : result_monitor
    bit ready;
    res_ready   = 1'b0;
    result_held = 1'b0;
    forever begin
      @(negedge clk);
      if (bench_live) begin

        // Word held while stalled
        if (result_held && !core_reset_since_hold) begin
          if (res_valid !== 1'b1) begin
            fail("res_valid fell while res_ready was 0");
          end else if (res_data !== result_held_data) begin
            fail($sformatf("res_data changed from 0x%08h to 0x%08h while stalled", result_held_data, res_data));
          end
        end

        case (ready_mode)
          READY_HIGH:   ready = 1'b1;
          READY_MOSTLY: ready = random_below(100) < 90;
          READY_HALF:   ready = random_below(100) < 50;
          READY_ONE:    ready = 1'b1;
          default:      ready = 1'b0;
        endcase
        res_ready = ready;

        if (res_valid === 1'b1 && ready) begin
          accept_result(res_data, cycle + 1);
          result_held = 1'b0;
          if (ready_mode == READY_ONE) begin
            ready_mode = READY_LOW;
          end
        end else if (res_valid === 1'b1) begin
          result_held           = 1'b1;
          result_held_data      = res_data;
          core_reset_since_hold = 1'b0;
        end else begin
          result_held = 1'b0;
        end
      end
    end
  end

  task automatic wait_results(int count, int limit_cycles);
    int unsigned start;
    start = cycle;
    while (result_log.size() < count) begin
      @(negedge clk);
      if (cycle - start > limit_cycles) begin
        fail($sformatf("%0d result words after %0d cycles, expected %0d", result_log.size(), limit_cycles, count));
        return;
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Register port
  // --------------------------------------------------------------------------
  bit        reg_monitor_on;
  bit        req_at_edge;
  bit        ack_before;
  logic [31:0] rdata_before;

  always @(posedge rclk) begin
    req_at_edge = reg_req;
  end

  // Four-phase rules, checked outside the reset cases
  always @(negedge rclk) begin
    if (reg_monitor_on && rrst_n === 1'b1) begin
      if (!ack_before && reg_ack === 1'b1 && !req_at_edge) begin
        fail("reg_ack rose without a request");
      end
      if (ack_before && reg_ack === 1'b0 && req_at_edge) begin
        fail("reg_ack fell while reg_req was 1");
      end
      if (ack_before && reg_ack === 1'b1 && !reg_write && reg_rdata !== rdata_before) begin
        fail($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was 1", rdata_before, reg_rdata));
      end
    end
    ack_before   = (reg_ack === 1'b1);
    rdata_before = reg_rdata;
  end

  task automatic raise_request(bit write, bit [7:0] addr, bit [31:0] wdata);
    reg_write = write;
    reg_addr  = addr;
    reg_wdata = wdata;
    reg_req   = 1'b1;
  endtask

  // Waits at falling rclk edges for reg_ack to reach a level
  task automatic wait_ack(bit level, int limit, string what, output bit reached);
    int waited;
    waited  = 0;
    reached = 1'b1;
    while (reg_ack !== level) begin
      @(negedge rclk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("reg_ack did not reach %0d within %0d rclk cycles (%s)", level, limit, what));
        reached = 1'b0;
        return;
      end
    end
  endtask

  // One process performs every access, so the handshake exists once
  bit          host_write;
  bit [7:0]    host_addr;
  bit [31:0]   host_wdata;
  bit [31:0]   host_rdata;
  bit          host_at_edge;
  int unsigned host_requests;
  int unsigned host_done;

  initial begin : register_host
    bit reached;
    host_requests = 0;
    host_done     = 0;
    forever begin
      wait (host_requests != host_done);
      if (!host_at_edge) begin
        @(negedge rclk);
      end
      wait_ack(1'b0, ACK_LIMIT, "before a request", reached);

      // The core can act on a write well before reg_ack returns, and the
      // model only runs when a result word is compared, so it takes the
      // write as the request rises.
      raise_request(host_write, host_addr, host_wdata);
      if (host_write) begin
        model.reg_write(host_addr, host_wdata);
      end
      @(negedge rclk);
      wait_ack(1'b1, ACK_LIMIT, $sformatf("access to 0x%02h", host_addr), reached);
      host_rdata = reg_rdata;
      repeat (random_below(3)) begin
        @(negedge rclk);
      end
      reg_req = 1'b0;
      @(negedge rclk);
      wait_ack(1'b0, ACK_LIMIT, $sformatf("end of access to 0x%02h", host_addr), reached);
      host_done++;
    end
  end

  task automatic reg_access(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata,
                            input bit at_edge = 1'b0);
    host_write   = write;
    host_addr    = addr;
    host_wdata   = wdata;
    host_at_edge = at_edge;
    host_requests++;
    wait (host_done == host_requests);
    rdata = host_rdata;
  endtask

  task automatic reg_set(bit [7:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_get(bit [7:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, '0, data);
  endtask

  task automatic expect_reg(bit [7:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_get(addr, data);
    check_word($sformatf("%s, register 0x%02h", what, addr), data, expected);
  endtask

  // The model's STATUS counts every word it ever sent, so it is left out here
  task automatic expect_reg_model(bit [7:0] addr, bit [31:0] expected, string what);
    check_word($sformatf("%s, model register 0x%02h", what, addr), model.reg_read(addr), expected);
    expect_reg(addr, expected, what);
  endtask

  // --------------------------------------------------------------------------
  // Offsets outside the register table
  // --------------------------------------------------------------------------
  function automatic bit listed_offset(bit [7:0] offset);
    return offset[1:0] == 2'b00 && offset <= REG_RING_DEPTH;
  endfunction

  // CTRL follows STATUS.RUNNING. After a failure the registers are written
  // back, so that the next offset is judged on its own.
  task automatic unlisted_write(bit [7:0] offset, bit [31:0] data, bit [31:0] status,
                                bit [31:0] param0, bit [31:0] param1);
    string what;
    int    errors_before;

    errors_before = error_count;
    what          = $sformatf("after 0x%08h written to 0x%02h", data, offset);
    reg_set(offset, data);
    expect_reg_model(REG_CTRL, 32'(status[0]), {"CTRL ", what});
    expect_reg(REG_STATUS, status, {"STATUS ", what});
    expect_reg_model(REG_PARAM0, param0, {"PARAM0 ", what});
    expect_reg_model(REG_PARAM1, param1, {"PARAM1 ", what});

    if (error_count != errors_before) begin
      reg_set(REG_PARAM0, param0);
      reg_set(REG_PARAM1, param1);
      reg_set(REG_CTRL, 32'(status[0]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // The model is reset once the pin is back up, because the port can still
  // take a word in the two edges before the domain is cleared.
  task automatic pulse_core_reset(int low_cycles);
    rst_n                 = 1'b0;
    core_reset_since_hold = 1'b1;
    repeat (low_cycles) @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    model.core_reset();
    model_base   = model.results.size();
    model_count  = 0;
    blocks_count = 0;
  endtask

  task automatic wait_core_reset_end();
    repeat (3) @(posedge clk);
  endtask

  task automatic wait_reg_reset_end();
    repeat (2) @(posedge rclk);
    @(negedge rclk);
  endtask

  task automatic start_bench();
    scan_in   = '0;
    scan_en   = 1'b0;
    test_mode = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
    rst_n     = 1'b0;
    rrst_n    = 1'b0;
    repeat (5) @(posedge rclk);
    @(negedge rclk);
    rrst_n = 1'b1;
    @(negedge clk);
    #1;
    rst_n = 1'b1;
    wait_core_reset_end();
    wait_reg_reset_end();
    bench_live     = 1'b1;
    reg_monitor_on = 1'b1;
    model.core_reset();
    model_base   = model.results.size();
    model_count  = 0;
    blocks_count = 0;

    // Data memory gets known contents
    for (int word = 0; word < 512; word++) begin
      queue_fill(12'h800 + 12'(word), random_word());
    end
    fill_drain();
  endtask

  // --------------------------------------------------------------------------
  // Programs and halting
  // --------------------------------------------------------------------------
  task automatic load_program(string path);
    foreach (program_image[index]) program_image[index] = '0;
    $readmemh(path, program_image);
    for (int index = 0; index < 512; index++) begin
      queue_fill(12'hA00 + 12'(index), program_image[index]);
    end
    fill_drain();
  endtask

  // The model runs behind the design, so it is brought to the same halt
  task automatic wait_halted(int limit_cycles, string what);
    bit [31:0]   status;
    int unsigned start;
    start = cycle;
    forever begin
      reg_get(REG_STATUS, status);
      if (status[1]) begin
        if (status[2]) begin
          expect_reg(REG_BLOCKS, 32'(blocks_count), $sformatf("words taken since the core reset (%s)", what));
        end
        break;
      end
      if (cycle - start > limit_cycles) begin
        fail($sformatf("core not halted after %0d cycles (%s)", limit_cycles, what));
        return;
      end
    end
    void'(model.run(model.results.size() + 1000000, MODEL_STEPS));
    model_check_error();
    if (!model.halted()) begin
      fail($sformatf("model did not halt where the design did (%s)", what));
    end
    if (compare_model && model.results.size() != model_base + model_count) begin
      fail($sformatf("model sent %0d result words, the design %0d (%s)",
                     model.results.size() - model_base, model_count, what));
    end
    model_count = model.results.size() - model_base;
  endtask

  // --------------------------------------------------------------------------
  // Windows and blocks
  // --------------------------------------------------------------------------
  function automatic void queue_window(int window);
    for (int index = 0; index < 256; index++) begin
      queue_fill(12'(256 * window + index), images.window_word(index));
    end
  endfunction

  function automatic void queue_block(int slot);
    for (int index = 0; index < 64; index++) begin
      queue_fill(12'h800 + 12'(64 * slot + index), images.block_word(index));
    end
  endfunction

  function automatic string vector_text(bit [31:0] word);
    return $sformatf("cost %0d at (%0d, %0d)", word[31:16], $signed(word[15:8]), $signed(word[7:0]));
  endfunction

  // --------------------------------------------------------------------------
  // Search streams
  // --------------------------------------------------------------------------

  // Block n uses window n mod 8 and data half n mod 2. The data for block
  // n + 1 is sent while block n is searched, then PARAM0 is raised.
  task automatic search_stream(int blocks, bit tracker_cases);
    bit [31:0] expected [$];
    bit [31:0] word;
    int        ties;
    int        dy;
    int        dx;
    bit        fixed;
    int        interval;
    int        longest;

    for (int block = 0; block < blocks; block++) begin
      if (block > 1) begin
        wait_results(block - 1, 4 * SEARCH_LIMIT);
      end
      if (tracker_cases) begin
        images.tracker_block(block, dy, dx, fixed);
      end else begin
        images.random_window();
        dy    = random_range(-8, 8);
        dx    = random_range(-8, 8);
        fixed = (block % 4 == 1);
        images.plant_block(dy, dx, fixed ? 0 : random_range(5, 40));
      end
      queue_window(block % 8);
      queue_block(block % 2);
      fill_drain();
      word = images.expected_best(block % 8, block % 2, ties);
      expected.push_back(word);
      if (fixed) begin
        check_word($sformatf("exact match of block %0d", block), word, {16'h0, 8'(dy), 8'(dx)});
      end else if (word[15:8] != 8'(dy) || word[7:0] != 8'(dx)) begin
        fail($sformatf("block %0d: planted minimum not the lowest (%s)", block, vector_text(word)));
      end
      if (tracker_cases && block >= 2 && block <= 4 && ties < 2) begin
        fail($sformatf("tracker case %0d has no tie", block));
      end
      if (block == 0) begin
        reg_set(REG_PARAM1, 32'(blocks));
        reg_set(REG_PARAM0, 1);
        reg_set(REG_CTRL, 1);
      end else begin
        reg_set(REG_PARAM0, 32'(block + 1));
      end
    end
    wait_results(blocks, 4 * SEARCH_LIMIT);
    wait_halted(4 * SEARCH_LIMIT, "end of the search stream");

    // Results against the bench's own search
    for (int block = 0; block < blocks && block < result_log.size(); block++) begin
      if (result_log[block].data !== expected[block]) begin
        fail($sformatf("block %0d: %s, expected %s", block, vector_text(result_log[block].data),
                       vector_text(expected[block])));
      end
      if (tracker_cases && block == 1 && result_log[block].data[15:0] == 16'h0) begin
        fail("the block after an exact match reported (0, 0)");
      end
    end

    longest = 0;
    for (int index = 1; index < result_log.size(); index++) begin
      interval = int'(result_log[index].cycle - result_log[index - 1].cycle);
      if (interval > longest) longest = interval;
    end
    if (!tracker_cases) begin
      $display("FIGURE search_cycles %0d", longest);
      if (longest > SEARCH_LIMIT) begin
        fail($sformatf("%0d cycles between result words, limit %0d", longest, SEARCH_LIMIT));
      end
    end
    expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "status after the last block");
    expect_reg(REG_CTRL, 0, "RUN after EBREAK");
    expect_reg(REG_BLOCKS, 32'(blocks), "blocks after the stream");
  endtask

  // --------------------------------------------------------------------------
  // Test: workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    start_bench();
    load_program("sw/search.hex");
    ready_mode       = READY_MOSTLY;
    compare_model    = 1'b1;
    fill_gap_percent = 10;
    search_stream(12, 1'b0);
  endtask

  // --------------------------------------------------------------------------
  // Test: tracker
  // --------------------------------------------------------------------------
  localparam int LANE_CASES = 240;
  localparam int LANE_TABLE = 16;
  localparam int ZERO_ROW   = 254;
  localparam int LEVEL_ROW  = 255;
  localparam int LEVEL_COST = 16 * 200;

  // Lane costs that straddle a power of two, so that each compare in the
  // lane minimum sees a bit set on its lower side and a lower cost on its
  // upper side. Every lane below the lowest costs one more than it, every
  // lane above it two more.
  task automatic lane_minimum_cases();
    bit [7:0]  pixels [32];
    bit [31:0] expected [LANE_CASES];
    int        costs [me_pkg::LANES];
    int        lowest_lane [LANE_CASES];
    int        low;
    int        value;
    int        bit_index;
    int        offset;
    int        dy;
    int        levels;
    int        lowest;
    int        results_before;

    // Vector rows of 0 and 0xFF, the zero row and the level row
    queue_fill(12'h800, 32'h0);
    queue_fill(12'h801, 32'h0);
    queue_fill(12'h802, 32'hFFFF_FFFF);
    queue_fill(12'h803, 32'hFFFF_FFFF);
    for (int bank = 0; bank < 8; bank++) begin
      queue_fill(12'(8 * ZERO_ROW + bank), 32'h0);
      queue_fill(12'(8 * LEVEL_ROW + bank), 32'hC8C8_C8C8);
    end

    // Ten lanes at each power of two, then random costs with the bit set
    for (int index = 0; index < LANE_CASES; index++) begin
      if (index < 16 * me_pkg::LANES) begin
        bit_index = index / me_pkg::LANES;
        low       = index % me_pkg::LANES;
        value     = 1 << bit_index;
      end else begin
        bit_index = (index - 16 * me_pkg::LANES) % 16;
        low       = random_below(me_pkg::LANES);
        do begin
          value = int'(random_word() & 32'hFFFF) | (1 << bit_index);
        end while (value > 60000);
      end
      offset             = index % 8;
      dy                 = index % 17 - 8;
      levels             = (value - 1) / LEVEL_COST;
      lowest_lane[index] = low;
      expected[index]    = {16'(value - 1), 8'(dy), 8'(offset + low - 8)};
      images.lane_row(offset, low, (value - 1) % LEVEL_COST, offset % 2 == 1, pixels);
      for (int bank = 0; bank < 8; bank++) begin
        queue_fill(12'(8 * index + bank), {pixels[4 * bank + 3], pixels[4 * bank + 2],
                                           pixels[4 * bank + 1], pixels[4 * bank]});
      end
      queue_fill(12'h800 + 12'(LANE_TABLE + index), {16'(dy), 8'(levels), 8'(index)});
    end
    load_program("tests/cases/lane_min.hex");

    // The bench's own lane sums, which must give the planned lowest lane
    for (int index = 0; index < LANE_CASES; index++) begin
      offset = index % 8;
      levels = int'(images.dmem_image[LANE_TABLE + index][15:8]);
      lowest = 0;
      for (int lane = 0; lane < me_pkg::LANES; lane++) begin
        costs[lane] = images.row_cost(ZERO_ROW, 0, 0, lane)
                    + levels * images.row_cost(LEVEL_ROW, 0, 0, lane)
                    + images.row_cost(index, 2 * (offset % 2), offset, lane);
        if (costs[lane] < costs[lowest]) lowest = lane;
      end
      if (lowest != lowest_lane[index] || 16'(costs[lowest]) != expected[index][31:16]) begin
        fail($sformatf("lane case %0d: lowest cost %0d in lane %0d, planned %0d in lane %0d", index,
                       costs[lowest], lowest, expected[index][31:16], lowest_lane[index]));
      end
    end

    results_before = result_log.size();
    reg_set(REG_PARAM0, LANE_CASES / 8);
    reg_set(REG_CTRL, 1);
    wait_results(results_before + LANE_CASES, 200 * LANE_CASES);
    wait_halted(2000, "lane minimum cases");
    if (result_log.size() != results_before + LANE_CASES) begin
      fail($sformatf("lane minimum cases sent %0d words, expected %0d", result_log.size() - results_before,
                     LANE_CASES));
    end
    for (int index = 0; index < LANE_CASES && results_before + index < result_log.size(); index++) begin
      if (result_log[results_before + index].data !== expected[index]) begin
        fail($sformatf("lane case %0d: %s, expected %s", index, vector_text(result_log[results_before + index].data),
                       vector_text(expected[index])));
      end
    end
  endtask

  task automatic test_tracker();
    start_bench();
    load_program("sw/search.hex");
    ready_mode    = READY_HIGH;
    compare_model = 1'b1;
    search_stream(6, 1'b1);
    lane_minimum_cases();
  endtask

  // --------------------------------------------------------------------------
  // Test: restart
  // --------------------------------------------------------------------------
  task automatic test_restart();
    bit [31:0] aborted;
    bit [31:0] expected;
    int        ties;

    start_bench();
    load_program("sw/search.hex");
    ready_mode    = READY_HIGH;
    compare_model = 1'b1;

    // Exact match in the first commit, so a low cost is held when RUN falls
    images.random_window();
    images.plant_block(-8, -7, 0);
    queue_window(0);
    queue_block(0);
    fill_drain();
    aborted = images.expected_best(0, 0, ties);
    check_word("aborted block's vector", aborted, {16'h0, 8'hF8, 8'hF9});
    reg_set(REG_PARAM1, 1);
    reg_set(REG_PARAM0, 1);
    reg_set(REG_CTRL, 1);
    repeat (300) @(negedge clk);
    reg_set(REG_CTRL, 0);
    expect_reg(REG_STATUS, STATUS_EMPTY, "status after RUN cleared");
    expect_reg(REG_CTRL, 0, "RUN cleared");
    repeat (100) @(negedge clk);
    if (result_log.size() != 0) begin
      fail("a result word left the aborted search");
    end

    // New block in the same window and half
    images.random_window();
    images.plant_block(5, 2, 25);
    queue_window(0);
    queue_block(0);
    fill_drain();
    expected = images.expected_best(0, 0, ties);
    reg_set(REG_CTRL, 1);
    wait_results(1, 4 * SEARCH_LIMIT);
    wait_halted(4 * SEARCH_LIMIT, "restarted search");
    if (result_log.size() == 1) begin
      check_word("restarted search", result_log[0].data, expected);
    end
    if (result_log.size() != 1) begin
      fail($sformatf("%0d result words after the restart, expected 1", result_log.size()));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: back-pressure
  // --------------------------------------------------------------------------
  task automatic test_backpressure();
    bit [31:0] status;
    int        total;

    start_bench();
    images.random_window();
    queue_window(0);
    images.random_window();
    images.plant_block(0, 2, 30);
    queue_block(0);
    load_program("tests/cases/burst.hex");
    compare_model = 1'b1;

    // FIFO full and the core stalled on me.out
    ready_mode = READY_LOW;
    reg_set(REG_PARAM0, 10);
    reg_set(REG_PARAM1, 6);
    reg_set(REG_CTRL, 1);
    repeat (300) @(negedge clk);
    expect_reg(REG_STATUS, STATUS_RUNNING | (4 << 4), "status with the FIFO full");
    repeat (200) @(negedge clk);
    expect_reg(REG_STATUS, STATUS_RUNNING | (4 << 4), "status with the core stalled");
    expect_reg(REG_BLOCKS, 0, "blocks with the port stalled");
    if (result_log.size() != 0) begin
      fail("a result word passed while res_ready was 0");
    end

    // Release, with the port stalling at random
    total      = 10 + 4 + 6;
    ready_mode = READY_HALF;
    wait_results(total, 4000);
    wait_halted(2000, "first burst");
    expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "status after the first burst");
    expect_reg(REG_BLOCKS, 32'(total), "blocks after the first burst");

    // me.best and me.out waiting behind a full FIFO, then drained a word at a time
    ready_mode = READY_LOW;
    reg_set(REG_PARAM0, 2);
    reg_set(REG_PARAM1, 3);
    reg_set(REG_CTRL, 1);
    repeat (400) @(negedge clk);
    expect_reg(REG_STATUS, STATUS_RUNNING | (4 << 4), "status behind me.best");
    while (result_log.size() < total + 9) begin
      reg_get(REG_STATUS, status);
      if (status[1]) begin
        check_word("FIFO level after the halt", 32'(status[6:4]), 32'(total + 9 - result_log.size()));
      end
      ready_mode = READY_ONE;
      while (ready_mode == READY_ONE) @(negedge clk);
      repeat (4) @(negedge clk);
    end
    wait_halted(2000, "second burst");
    expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "status after the second burst");
    expect_reg(REG_BLOCKS, 32'(total + 9), "blocks after the second burst");
  endtask

  // --------------------------------------------------------------------------
  // Test: core reset in mid-traffic
  // --------------------------------------------------------------------------
  typedef enum int {FILL_OLD, FILL_NEW, FILL_EITHER} fill_outcome_t;

  // Outcome of one address given the reset's first edge. A word is in
  // memory three cycles after its transfer, and the domain clears on the
  // second or third edge after the pin falls.
  function automatic fill_outcome_t fill_outcome(bit [11:0] addr, int unsigned log_start,
                                                 int unsigned reset_edge, int unsigned release_edge);
    fill_outcome_t outcome;
    outcome = FILL_OLD;
    for (int index = int'(log_start); index < fill_log.size(); index++) begin
      if (fill_log[index].addr == addr) begin
        if (fill_log[index].cycle + 2 <= reset_edge || fill_log[index].cycle > release_edge) begin
          outcome = FILL_NEW;
        end else if (outcome != FILL_NEW) begin
          outcome = FILL_EITHER;
        end
      end
    end
    return outcome;
  endfunction

  // A word offered through the reset is taken at the first edge after it
  task automatic check_first_fill(int unsigned edge_number);
    bit taken;
    repeat (2) @(negedge clk);
    taken = 1'b0;
    foreach (fill_log[index]) begin
      if (fill_log[index].cycle == edge_number) taken = 1'b1;
    end
    if (!taken) begin
      fail($sformatf("no fill word taken at the first edge after the core reset (edge %0d)", edge_number));
    end
  endtask

  task automatic test_reset();
    bit [31:0]     old_words [512];
    bit [31:0]     new_words [512];
    bit [31:0]     expected;
    bit [31:0]     word;
    int unsigned   log_start;
    int unsigned   reset_edge;
    int unsigned   release_edge;
    int            results_before;
    int            either_count;
    int            ties;
    fill_outcome_t outcome;

    start_bench();
    images.random_window();
    queue_window(0);
    images.random_window();
    images.plant_block(1, 1, 10);
    queue_block(0);
    load_program("tests/cases/burst.hex");
    compare_model = 1'b1;
    ready_mode    = READY_MOSTLY;

    // Result words and data memory fill both in flight
    foreach (old_words[index]) old_words[index] = images.dmem_image[index];
    reg_set(REG_PARAM0, 40);
    reg_set(REG_PARAM1, 0);
    log_start = fill_log.size();
    for (int index = 128; index < 256; index++) begin
      new_words[index] = random_word();
      queue_fill(12'h800 + 12'(index), new_words[index]);
    end
    fill_gap_percent = 50;
    reg_set(REG_CTRL, 1);
    wait_results(5, 2000);
    while (res_valid !== 1'b1) @(negedge clk);
    if (fill_idle()) begin
      fail("fill stream ended before the core reset");
    end
    results_before   = result_log.size();
    ready_mode       = READY_HIGH;
    fill_gap_percent = 0;
    #1;
    reset_edge = cycle + 1;
    pulse_core_reset(4);
    release_edge = cycle + 3;
    wait_core_reset_end();
    check_first_fill(release_edge + 1);
    repeat (20) begin
      @(negedge clk);
      if (res_valid !== 1'b0) fail("result word after the core reset with the core halted");
    end
    fill_drain();
    fill_gap_percent = 0;

    // Dump words 128 to 255: each is the new word, or either for a lost one
    compare_model = 1'b0;
    load_program("tests/cases/dump.hex");
    result_log.delete();
    reg_set(REG_PARAM0, 128 * 4);
    reg_set(REG_PARAM1, 128);
    reg_set(REG_CTRL, 1);
    wait_results(128, 3000);
    wait_halted(2000, "dump after the core reset");
    either_count = 0;
    for (int index = 0; index < 128 && index < result_log.size(); index++) begin
      word    = result_log[index].data;
      outcome = fill_outcome(12'h800 + 12'(128 + index), log_start, reset_edge, release_edge);
      case (outcome)
        FILL_NEW: check_word($sformatf("data word %0d after the reset", 128 + index), word, new_words[128 + index]);
        FILL_OLD: check_word($sformatf("data word %0d never filled", 128 + index), word, old_words[128 + index]);
        default: begin
          either_count++;
          if (word !== old_words[128 + index] && word !== new_words[128 + index]) begin
            fail($sformatf("data word %0d is 0x%08h, neither old 0x%08h nor new 0x%08h", 128 + index, word,
                           old_words[128 + index], new_words[128 + index]));
          end
          queue_fill(12'h800 + 12'(128 + index), new_words[128 + index]);
        end
      endcase
    end
    $display("core reset in mid-fill: %0d words in flight, %0d results before it", either_count, results_before);
    fill_drain();

    // Reference fill cut by a core reset, the words in flight sent again
    load_program("sw/search.hex");
    images.random_window();
    images.plant_block(-3, 6, 20);
    log_start        = fill_log.size();
    fill_gap_percent = 20;
    queue_window(0);
    queue_block(0);
    repeat (150) @(negedge clk);
    fill_gap_percent = 0;
    #1;
    reset_edge = cycle + 1;
    pulse_core_reset(3);
    release_edge = cycle + 3;
    wait_core_reset_end();
    check_first_fill(release_edge + 1);
    fill_drain();
    fill_gap_percent = 0;
    for (int index = int'(log_start); index < fill_log.size(); index++) begin
      if (fill_outcome(fill_log[index].addr, log_start, reset_edge, release_edge) == FILL_EITHER) begin
        queue_fill(fill_log[index].addr, fill_log[index].data);
      end
    end
    fill_drain();

    // Search against the model and the bench
    compare_model = 1'b1;
    result_log.delete();
    expected = images.expected_best(0, 0, ties);
    reg_set(REG_PARAM1, 1);
    reg_set(REG_PARAM0, 1);
    reg_set(REG_CTRL, 1);
    wait_results(1, 4 * SEARCH_LIMIT);
    wait_halted(4 * SEARCH_LIMIT, "search after the core resets");
    if (result_log.size() > 0) begin
      check_word("search after the core resets", result_log[0].data, expected);
    end
    expect_reg(REG_BLOCKS, 1, "blocks since the core reset");
  endtask

  // --------------------------------------------------------------------------
  // Test: collisions
  // --------------------------------------------------------------------------
  bit refill_on;

  // Identical words back into the window, the program and the block
  task automatic refill_loop();
    int row;
    int index;
    row   = 0;
    index = 0;
    while (refill_on) begin
      if (fill_queue.size() < 8) begin
        for (int bank = 0; bank < 8; bank++) begin
          queue_fill(12'(8 * row + bank), images.ref_image[8 * row + bank]);
        end
        queue_fill(12'hA00 + 12'(index), images.imem_image[index]);
        queue_fill(12'hA00 + 12'((index + 1) % 512), images.imem_image[(index + 1) % 512]);
        queue_fill(12'h800 + 12'(index % 64), images.dmem_image[index % 64]);
        row   = (row + 1) % 32;
        index = (index + 2) % 512;
      end
      @(negedge clk);
    end
  endtask

  task automatic test_collide();
    bit [31:0] expected;
    bit [31:0] patch;
    bit [31:0] triple [3];
    int        branch_index;
    int        load_index;
    int        ties;
    int        last_seen [3];
    int        value;
    int        steps;
    int        results_before;

    start_bench();
    ready_mode    = READY_MOSTLY;
    compare_model = 1'b1;

    // Search while its rows, program and block are written again
    load_program("sw/search.hex");
    images.random_window();
    images.plant_block(-2, 4, 20);
    queue_window(0);
    queue_block(0);
    fill_drain();
    expected = images.expected_best(0, 0, ties);
    reg_set(REG_PARAM1, 1);
    reg_set(REG_PARAM0, 1);
    fill_wait_limit = 100;
    refill_on = 1'b1;
    fork
      refill_loop();
    join_none
    reg_set(REG_CTRL, 1);
    wait_results(1, 4 * SEARCH_LIMIT);
    refill_on = 1'b0;
    fill_drain();
    wait_halted(4 * SEARCH_LIMIT, "search under refill");
    if (result_log.size() > 0) begin
      check_word("search under refill", result_log[0].data, expected);
    end

    // Polling loop rewritten in place, then left through its branch
    load_program("tests/cases/poll_patch.hex");
    patch        = program_image[1];
    branch_index = int'(program_image[2]);
    load_index   = int'(program_image[3]);
    reg_set(REG_PARAM0, 0);
    reg_set(REG_CTRL, 1);
    repeat (40) @(negedge clk);
    fill_wait_limit = 30;
    for (int count = 0; count < 100; count++) begin
      queue_fill(12'hA00 + 12'(load_index), program_image[load_index]);
      queue_fill(12'hA00 + 12'(branch_index), program_image[branch_index]);
    end
    fill_drain();
    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_EMPTY, "status while polling");
    results_before = result_log.size();
    queue_fill(12'hA00 + 12'(branch_index), patch);
    fill_drain();
    wait_results(results_before + 1, 200);
    wait_halted(500, "patched polling loop");
    if (result_log.size() > results_before) begin
      check_word("exit through the patched branch", result_log[results_before].data, 32'h222);
    end

    // Stores on every cycle while the fill port writes other data words
    fill_wait_limit = 2000;
    load_program("tests/cases/store_loop.hex");
    reg_set(REG_PARAM0, 6);
    reg_set(REG_CTRL, 1);
    fill_gap_percent  = 60;
    fill_stall_cycles = 0;
    for (int index = 0; index < 128; index++) begin
      queue_fill(12'h800 + 12'(index), random_word());
    end
    fill_drain();
    fill_gap_percent = 0;
    wait_halted(3000, "store loop");
    $display("store loop held the fill port for %0d cycles", fill_stall_cycles);
    if (fill_stall_cycles == 0) begin
      fail("fill words into data memory never waited behind the stores");
    end
    fill_wait_limit = 200;
    load_program("tests/cases/dump.hex");
    results_before = result_log.size();
    reg_set(REG_PARAM0, 0);
    reg_set(REG_PARAM1, 128);
    reg_set(REG_CTRL, 1);
    wait_results(results_before + 128, 3000);
    wait_halted(1000, "dump of the filled words");
    for (int index = 0; index < 128 && results_before + index < result_log.size(); index++) begin
      check_word($sformatf("filled data word %0d", index), result_log[results_before + index].data,
                 images.dmem_image[index]);
    end
    results_before = result_log.size();
    reg_set(REG_PARAM0, 256 * 4);
    reg_set(REG_PARAM1, 64);
    reg_set(REG_CTRL, 1);
    wait_results(results_before + 64, 2000);
    wait_halted(1000, "dump of the stored words");
    for (int index = 0; index < 64 && results_before + index < result_log.size(); index++) begin
      check_word($sformatf("stored data word %0d", 256 + index), result_log[results_before + index].data,
                 model.dmem_word(256 + index));
    end

    // Reads of one data word and one reference row on every cycle. A write
    // that meets them takes two cycles, so a stream of words to that row
    // backs up the fill buffer, and the deferred write wins the next cycle,
    // so no word waits long. Each stream outlasts a whole pass of the loop.
    load_program("tests/cases/hammer.hex");
    reg_set(REG_PARAM0, 8);
    reg_set(REG_CTRL, 1);
    repeat (20) @(negedge clk);
    fill_wait_limit   = 12;
    fill_stall_cycles = 0;
    for (int index = 0; index < 120; index++) begin
      queue_fill(12'h800 + 12'd300, random_word());
    end
    fill_drain();
    $display("loads on every cycle held the fill port for %0d cycles", fill_stall_cycles);
    if (fill_stall_cycles == 0) begin
      fail("fill writes meeting loads of their own word never backed up the fill buffer");
    end
    fill_stall_cycles = 0;
    for (int index = 0; index < 120; index++) begin
      queue_fill(12'(8 * 40 + index % 8), images.ref_image[8 * 40 + index % 8]);
    end
    fill_drain();
    $display("me.sad on every cycle held the fill port for %0d cycles", fill_stall_cycles);
    if (fill_stall_cycles == 0) begin
      fail("fill writes meeting me.sad reads of their own row never backed up the fill buffer");
    end
    fill_wait_limit = 200;
    results_before = result_log.size();
    wait_results(results_before + 1, 2000);
    wait_halted(1000, "reads on every cycle");
    if (result_log.size() > results_before) begin
      check_word("last load of the hammered word", result_log[results_before].data, images.dmem_image[300]);
    end

    // One data word read by a load and both me.vld ports while the fill
    // port changes it. Every value seen was written, in order, and the last
    // one ends the program.
    queue_fill(12'h800 + 12'd299, 32'hAAAA_5555);
    queue_fill(12'h800 + 12'd300, 32'h100);
    queue_fill(12'h800 + 12'd301, 32'h5555_AAAA);
    load_program("tests/cases/loadwatch.hex");
    steps = 60;
    reg_set(REG_PARAM0, 32'h100 + 32'(steps));
    compare_model  = 1'b0;
    results_before = result_log.size();
    reg_set(REG_CTRL, 1);
    for (int step = 1; step <= steps; step++) begin
      repeat (random_range(2, 30)) @(negedge clk);
      queue_fill(12'h800 + 12'd300, 32'h100 + 32'(step));
    end
    fill_drain();
    wait_halted(3000, "data word watch");
    foreach (last_seen[position]) last_seen[position] = 0;
    if ((result_log.size() - results_before) % 3 != 0 || result_log.size() == results_before) begin
      fail($sformatf("data word watch sent %0d words", result_log.size() - results_before));
    end
    for (int index = results_before; index + 2 < result_log.size(); index += 3) begin
      for (int position = 0; position < 3; position++) begin
        triple[position] = result_log[index + position].data;
        value            = int'(triple[position]) - 32'h100;
        if (value < 0 || value > steps) begin
          fail($sformatf("data word watch saw 0x%08h, never written", triple[position]));
        end else if (value < last_seen[position]) begin
          fail($sformatf("data word watch saw 0x%08h after 0x%08h", triple[position], 32'h100 + last_seen[position]));
        end else begin
          last_seen[position] = value;
        end
      end
    end
    foreach (last_seen[position]) begin
      if (last_seen[position] != steps) fail("data word watch ended before the last value");
    end
    $display("data word watch: %0d changes seen of %0d written", (result_log.size() - results_before) / 3, steps);
    if (model.results.size() >= 3) begin
      for (int position = 0; position < 3; position++) begin
        check_word("model's last watch word", model.results[model.results.size() - 3 + position], 32'h100 + 32'(steps));
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: register map
  // --------------------------------------------------------------------------
  task automatic test_regmap();
    bit [31:0] patterns [$];
    bit [7:0]  read_only [$];
    bit [7:0]  unlisted [$];
    bit [7:0]  halted_offsets [$];
    int        results_before;

    start_bench();
    patterns       = {32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, 32'h0123_4567, 32'h0000_0000};
    read_only      = {REG_STATUS, REG_BLOCKS, REG_RING_DEPTH, 8'h18, 8'h1C, 8'h20, 8'hFC};
    halted_offsets = {8'h01, 8'h02, 8'h03, 8'h09, 8'h0D};

    // Reset values
    expect_reg(REG_CTRL, 0, "reset value");
    expect_reg(REG_STATUS, STATUS_EMPTY, "reset value");
    expect_reg(REG_PARAM0, 0, "reset value");
    expect_reg(REG_PARAM1, 0, "reset value");
    expect_reg(REG_BLOCKS, 0, "reset value");
    expect_reg(REG_RING_DEPTH, 0, "reset value");
    expect_reg(8'h18, 0, "unused offset");
    expect_reg(8'h1C, 0, "unused offset");
    expect_reg(8'h40, 0, "unused offset");

    // Mailboxes
    foreach (patterns[index]) begin
      reg_set(REG_PARAM0, patterns[index]);
      reg_set(REG_PARAM1, ~patterns[index]);
      expect_reg(REG_PARAM0, patterns[index], "PARAM0 read back");
      expect_reg(REG_PARAM1, ~patterns[index], "PARAM1 read back");
    end

    // Read-only and unused offsets ignore writes
    foreach (read_only[index]) begin
      reg_set(read_only[index], 32'hFFFF_FFFF);
    end
    expect_reg(REG_STATUS, STATUS_EMPTY, "STATUS after a write");
    expect_reg(REG_BLOCKS, 0, "BLOCKS after a write");
    expect_reg(REG_RING_DEPTH, 0, "RING_DEPTH after a write");
    expect_reg(8'h18, 0, "unused offset after a write");
    expect_reg(8'h20, 0, "unlisted offset after a write");
    expect_reg(REG_CTRL, 0, "CTRL after writes elsewhere");
    expect_reg(REG_PARAM1, 32'hFFFF_FFFF, "PARAM1 after writes elsewhere");

    // Unaligned and unused offsets up to 0x1F read 0
    for (int offset = 0; offset < 32; offset++) begin
      if (!listed_offset(8'(offset))) unlisted.push_back(8'(offset));
    end
    load_program("tests/cases/poll_patch.hex");
    reg_set(REG_PARAM0, 32'hA5A5_5A5A);
    reg_set(REG_PARAM1, 32'h3C3C_C3C3);
    foreach (unlisted[index]) begin
      expect_reg_model(unlisted[index], 0, "unlisted offset, core halted");
    end

    // Writes there change nothing and never start the core. PARAM0 is held
    // at 0 so that a core started by mistake keeps polling and shows RUNNING.
    reg_set(REG_PARAM0, 0);
    results_before = result_log.size();
    foreach (unlisted[index]) begin
      unlisted_write(unlisted[index], 32'hFFFF_FFFF, STATUS_EMPTY, 0, 32'h3C3C_C3C3);
    end

    // Same offsets while the core polls, with CTRL and STATUS non-zero. The
    // data has RUN clear, so a write reaching CTRL would halt the core.
    reg_set(REG_CTRL, 1);
    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_EMPTY, "status while polling");
    foreach (unlisted[index]) begin
      expect_reg_model(unlisted[index], 0, "unlisted offset, core running");
    end
    foreach (unlisted[index]) begin
      unlisted_write(unlisted[index], 32'hFFFF_FFFE, STATUS_RUNNING | STATUS_EMPTY, 0, 32'h3C3C_C3C3);
    end
    reg_set(REG_CTRL, 0);
    expect_reg(REG_STATUS, STATUS_EMPTY, "status after the unlisted offsets");
    check_word("result words during the unlisted offsets", 32'(result_log.size()), 32'(results_before));

    // RUN is bit 0 only
    load_program("tests/cases/poll_patch.hex");
    reg_set(REG_PARAM0, 0);
    reg_set(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 0, "CTRL with bit 0 clear");
    expect_reg(REG_STATUS, STATUS_EMPTY, "status with RUN clear");
    reg_set(REG_CTRL, 32'hFFFF_FFFF);
    expect_reg(REG_CTRL, 1, "CTRL with bit 0 set");
    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_EMPTY, "status while running");
    reg_set(REG_CTRL, 0);
    expect_reg(REG_STATUS, STATUS_EMPTY, "status after RUN cleared");

    // The program reads the registers at 0x1000
    load_program("tests/cases/regs.hex");
    compare_model = 1'b1;
    ready_mode    = READY_MOSTLY;
    reg_set(REG_PARAM0, 32'h1234_5678);
    reg_set(REG_PARAM1, 32'h9ABC_DEF0);
    reg_set(REG_CTRL, 1);
    wait_halted(2000, "register program");
    results_before = result_log.size();
    if (results_before < 4) begin
      fail($sformatf("register program sent %0d words", results_before));
    end else begin
      check_word("PARAM0 at 0x1008", result_log[0].data, 32'h1234_5678);
      check_word("PARAM1 at 0x100C", result_log[1].data, 32'h9ABC_DEF0);
      check_word("CTRL at 0x1000", result_log[2].data, 32'h1);
      check_word("STATUS at 0x1004", result_log[3].data, STATUS_RUNNING);
    end
    expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "status after EBREAK");
    expect_reg(REG_CTRL, 0, "CTRL after EBREAK");
    expect_reg(REG_BLOCKS, 32'(results_before), "blocks after the program");
    expect_reg(REG_PARAM0, 32'h1234_5678, "PARAM0 after program stores");

    // Writes beside CTRL and the mailboxes leave the core halted
    foreach (halted_offsets[index]) begin
      unlisted_write(halted_offsets[index], 32'hFFFF_FFFF, STATUS_HALTED | STATUS_EMPTY,
                     32'h1234_5678, 32'h9ABC_DEF0);
    end
    repeat (100) @(negedge clk);
    check_word("result words after writes beside CTRL", 32'(result_log.size()), 32'(results_before));

    // HALTED clears when RUN is written 1, and BLOCKS keeps counting
    reg_set(REG_CTRL, 1);
    wait_halted(2000, "register program again");
    check_word("words of the second run", 32'(result_log.size()), 32'(2 * results_before));
    expect_reg(REG_BLOCKS, 32'(2 * results_before), "blocks after two runs");

    // Register-port reset alone keeps the core's registers
    reg_set(REG_PARAM0, 32'hCAFE_0001);
    @(negedge rclk);
    rrst_n = 1'b0;
    repeat (4) @(negedge rclk);
    rrst_n = 1'b1;
    wait_reg_reset_end();
    expect_reg(REG_PARAM0, 32'hCAFE_0001, "PARAM0 after a register-port reset");
    expect_reg(REG_BLOCKS, 32'(2 * results_before), "blocks after a register-port reset");

    // Core reset alone clears them
    @(negedge clk);
    pulse_core_reset(4);
    wait_core_reset_end();
    expect_reg(REG_PARAM0, 0, "PARAM0 after a core reset");
    expect_reg(REG_PARAM1, 0, "PARAM1 after a core reset");
    expect_reg(REG_BLOCKS, 0, "BLOCKS after a core reset");
    expect_reg(REG_STATUS, STATUS_EMPTY, "STATUS after a core reset");
    expect_reg(REG_CTRL, 0, "CTRL after a core reset");

    // x1 to x9 sent before and after me.sad at every offset, me.vld naming
    // each of them and me.out
    images.random_window();
    queue_window(0);
    load_program("tests/cases/sad_regs.hex");
    results_before = result_log.size();
    reg_set(REG_CTRL, 1);
    wait_halted(2000, "custom operations beside x registers");
    if (result_log.size() != results_before + 19) begin
      fail($sformatf("x register program sent %0d words, expected 19", result_log.size() - results_before));
    end else begin
      for (int index = 0; index < 9; index++) begin
        check_word($sformatf("x%0d after me.sad, me.vld and me.out", index + 1),
                   result_log[results_before + 10 + index].data, result_log[results_before + index].data);
      end
    end
  endtask

  // --------------------------------------------------------------------------
  // Test: register port under reset
  // --------------------------------------------------------------------------

  // Core reset while a PARAM0 write is at one phase. Phase 1 is taken at a
  // delay after the request rises, 0 meaning before the core can act.
  task automatic core_reset_case(int phase, real delay_ns, bit [31:0] value);
    bit [31:0] seen;
    logic [31:0] held;
    bit          ack_at_reset;
    bit        reached;

    reg_set(REG_PARAM0, 32'h0F0F_0F0F);
    @(negedge rclk);
    raise_request(1'b1, REG_PARAM0, value);
    if (phase == 1) begin
      #(delay_ns);
    end else begin
      @(negedge rclk);
      wait_ack(1'b1, ACK_LIMIT, "write before a core reset", reached);
      if (phase >= 3) begin
        reg_req = 1'b0;
      end
      #(delay_ns);
    end
    ack_at_reset = (reg_ack === 1'b1);
    held         = reg_rdata;

    // Phase 2 holds reg_ack and reg_rdata, and a held-back write is not acknowledged early
    fork
      pulse_core_reset(5);
      begin
        #1;
        while (core_in_reset()) begin
          @(negedge rclk);
          if ((phase == 2 || ack_at_reset && reg_req) && (reg_ack !== 1'b1 || reg_rdata !== held)) begin
            fail($sformatf("reg_ack or reg_rdata moved during a core reset in phase %0d", phase));
          end
          if (phase == 1 && delay_ns == 0 && reg_ack === 1'b1 && core_in_reset()) begin
            fail("reg_ack rose before the core reset ended");
          end
        end
      end
    join

    if (reg_req) begin
      wait_ack(1'b1, ACK_LIMIT, "write after a core reset", reached);
      repeat (2) @(negedge rclk);
      if (reg_ack !== 1'b1) fail("reg_ack fell before reg_req");
      reg_req = 1'b0;
      @(negedge rclk);
    end
    wait_ack(1'b0, ACK_LIMIT, "end of a write cut by a core reset", reached);

    // Read back in the first cycle the handshake allows
    reg_access(1'b0, REG_PARAM0, '0, seen, 1'b1);
    if (phase == 1 && delay_ns == 0) begin
      check_word("write held back by a core reset", seen, value);
    end else if (phase == 1 && !ack_at_reset) begin
      if (seen !== value && seen !== 32'h0) begin
        fail($sformatf("PARAM0 0x%08h after a core reset in phase 1, expected 0 or 0x%08h", seen, value));
      end
    end else begin
      check_word($sformatf("write cleared by a core reset in phase %0d", phase), seen, 32'h0);
    end
    $display("core reset in phase %0d at %0.1f ns: PARAM0 0x%08h", phase, delay_ns, seen);
    model.reg_write(REG_PARAM0, seen);
    expect_reg(REG_CTRL, 0, "CTRL after a core reset");
  endtask

  // Register-port reset at a delay after a PARAM0 write is raised, or after
  // the request is dropped in phase 3. The host drops its request with it.
  task automatic reg_reset_case(int phase, real delay_ns, bit [31:0] value);
    bit [31:0] old_value;
    bit [31:0] seen;
    bit        ack_seen;
    bit        reached;
    int        edges;

    old_value = random_word() & 32'hFFFF_FFFE;
    reg_set(REG_PARAM0, old_value);
    reg_set(REG_PARAM1, 32'h7777_0000);
    @(negedge rclk);
    raise_request(1'b1, REG_PARAM0, value);
    if (phase >= 3) begin
      @(negedge rclk);
      wait_ack(1'b1, ACK_LIMIT, "write before phase 3", reached);
      reg_req = 1'b0;
    end
    #(delay_ns);
    ack_seen       = (reg_ack === 1'b1);
    reg_monitor_on = 1'b0;
    rrst_n         = 1'b0;
    reg_req        = 1'b0;

    // Acknowledge gone by the third edge and kept low
    edges = 0;
    repeat (5) begin
      @(posedge rclk);
      edges++;
      @(negedge rclk);
      if (reg_ack === 1'b1) begin
        ack_seen = 1'b1;
        if (edges >= 3) fail($sformatf("reg_ack still 1 %0d edges into a register-port reset", edges));
      end
    end
    rrst_n = 1'b1;
    @(negedge rclk);
    if (reg_ack === 1'b1) fail("reg_ack rose at the end of a register-port reset");
    reg_monitor_on = 1'b1;

    // First rclk cycle after the reset ends
    reg_get(REG_PARAM0, seen);
    if (ack_seen || phase >= 2) begin
      check_word("write acknowledged before a register-port reset", seen, value);
    end else if (seen !== value && seen !== old_value) begin
      fail($sformatf("PARAM0 0x%08h after a register-port reset, expected 0x%08h or 0x%08h",
                     seen, old_value, value));
    end
    if (seen == value) begin
      $display("register-port reset in phase %0d at %0.1f ns: write performed", phase, delay_ns);
    end else begin
      $display("register-port reset in phase %0d at %0.1f ns: write dropped", phase, delay_ns);
    end
    model.reg_write(REG_PARAM0, seen);
    expect_reg(REG_CTRL, 0, "CTRL after a cut PARAM0 write");
    expect_reg(REG_PARAM1, 32'h7777_0000, "PARAM1 after a cut PARAM0 write");
    expect_reg(REG_STATUS, STATUS_EMPTY, "status after a cut PARAM0 write");
  endtask

  task automatic test_regreset();
    real delays [$];

    start_bench();
    load_program("tests/cases/poll_patch.hex");

    // Core reset alone
    core_reset_case(1, 0.0, 32'hC001_0001);
    delays = {40.0, 55.0, 70.0, 85.0, 100.0, 115.0, 130.0, 145.0};
    foreach (delays[index]) begin
      core_reset_case(1, delays[index], 32'hC100_0001 + 32'(index << 8));
    end
    core_reset_case(2, 0.0, 32'hC002_0001);
    core_reset_case(3, 1.0, 32'hC003_0001);
    core_reset_case(3, 30.0, 32'hC003_0101);
    core_reset_case(4, 80.0, 32'hC004_0001);

    // Register-port reset alone
    delays = {1.0, 20.0, 45.0, 70.0, 95.0, 120.0, 170.0, 220.0};
    foreach (delays[index]) begin
      reg_reset_case(1, delays[index], 32'hA100_0001 + 32'(index << 8));
    end
    reg_reset_case(3, 1.0, 32'hA003_0001);
    reg_reset_case(3, 30.0, 32'hA003_0101);
    reg_reset_case(4, 80.0, 32'hA004_0001);
  endtask

  // --------------------------------------------------------------------------
  // Run
  // --------------------------------------------------------------------------
  initial begin : watchdog
    int limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 2000;
    end
    #(limit_us * 1000.0);
    $display("BENCH FAIL: watchdog after %0d us", limit_us);
    $finish;
  end

  initial begin : run
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    images = new(seed);
    model  = new();

    // Every bench variable starts from a known value
    error_count           = 0;
    value_checks          = 0;
    model_checks          = 0;
    cycle                 = 0;
    bench_live            = 1'b0;
    core_low_edges        = 0;
    core_high_edges       = 0;
    core_pulse_seen       = 1'b0;
    fill_gap_percent      = 0;
    fill_wait_limit       = 200;
    fill_offer_cycle      = 0;
    fill_stall_cycles     = 0;
    ready_mode            = READY_HIGH;
    compare_model         = 1'b0;
    model_base            = 0;
    model_count           = 0;
    blocks_count          = 0;
    result_held           = 1'b0;
    result_held_data      = '0;
    core_reset_since_hold = 1'b0;
    reg_monitor_on        = 1'b0;
    req_at_edge           = 1'b0;
    ack_before            = 1'b0;
    rdata_before          = '0;
    refill_on             = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, seed %0d, clk %0.2f ns", test_name, seed, clk_period);

    case (test_name)
      "workload":     test_workload();
      "reset":        test_reset();
      "regreset":     test_regreset();
      "collide":      test_collide();
      "backpressure": test_backpressure();
      "tracker":      test_tracker();
      "restart":      test_restart();
      "regmap":       test_regmap();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    model_check_error();
    repeat (10) @(negedge clk);
    $display("checked %0d values, %0d result words against the model, %0d register accesses",
             value_checks, model_checks, host_done);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  end

endmodule
