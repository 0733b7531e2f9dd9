# ============================================================================
# bench.patch : ring depth runs of the testbench
# ============================================================================
--- a/tb/innsbruck_me_tb.sv
+++ b/tb/innsbruck_me_tb.sv
@@ -178,6 +178,11 @@
 
     // Full search on the accepted images, with the tracker's tie rule
     function bit [31:0] expected_best(int window, int slot, output int ties);
+      return window_best(32 * window, 256, slot, ties);
+    endfunction
+
+    // Window row w in reference row (first + w) mod depth
+    function bit [31:0] window_best(int first, int depth, int slot, output int ties);
       int        cost;
       int        best_cost;
       int        best_dy;
@@ -202,7 +207,7 @@
           row       = index / 16;
           pixel     = index % 16;
           column    = 8 + dx + pixel;
-          word      = ref_image[8 * (32 * window + 8 + dy + row) + column / 4];
+          word      = ref_image[8 * ((first + 8 + dy + row) % depth) + column / 4];
           reference = word[8 * (column % 4) +: 8];
           word      = dmem_image[64 * slot + 4 * row + pixel / 4];
           current   = word[8 * (pixel % 4) +: 8];
@@ -269,6 +274,50 @@
       return cost;
     endfunction
 
+    // ------------------------------------------------------------------------
+    // Ring windows and rows
+    // ------------------------------------------------------------------------
+
+    // Window moved sixteen rows down the frame, new random rows below
+    function void slide_window();
+      for (int index = 0; index < 512; index++) begin
+        window_pixels[index] = window_pixels[index + 512];
+      end
+      for (int index = 512; index < 1024; index++) begin
+        window_pixels[index] = 8'(random_word());
+      end
+    endfunction
+
+    // Best word of one me.sad with clear and commit and dy 0, the vector
+    // register holding data memory words word to word + 3
+    function bit [31:0] row_best(int row, int word, int offset);
+      bit [31:0] data;
+      int        column;
+      int        reference;
+      int        current;
+      int        cost;
+      int        lowest_cost;
+      int        lowest_lane;
+      lowest_cost = 1 << 30;
+      lowest_lane = 0;
+      for (int lane = 0; lane < me_pkg::LANES; lane++) begin
+        cost = 0;
+        for (int pixel = 0; pixel < 16; pixel++) begin
+          column    = offset + lane + pixel;
+          data      = ref_image[8 * row + column / 4];
+          reference = data[8 * (column % 4) +: 8];
+          data      = dmem_image[word + pixel / 4];
+          current   = data[8 * (pixel % 4) +: 8];
+          cost      = cost + ((reference > current) ? reference - current : current - reference);
+        end
+        if (cost < lowest_cost) begin
+          lowest_cost = cost;
+          lowest_lane = lane;
+        end
+      end
+      return {16'(lowest_cost), 8'h0, 8'(offset + lowest_lane - 8)};
+    endfunction
+
   endclass
 
 endpackage
@@ -888,6 +937,16 @@
     end
   endfunction
 
+  // Frame row 16 n + r of block n goes to ring row (16 n + r) mod depth.
+  // The first block sends its whole window, later ones their new rows.
+  function automatic void queue_ring_window(int block, int depth);
+    int frame_row;
+    for (int index = (block == 0) ? 0 : 128; index < 256; index++) begin
+      frame_row = 16 * block + index / 8;
+      queue_fill(12'(8 * (frame_row % depth) + index % 8), images.window_word(index));
+    end
+  endfunction
+
   function automatic void queue_block(int slot);
     for (int index = 0; index < 64; index++) begin
       queue_fill(12'h800 + 12'(64 * slot + index), images.block_word(index));
@@ -903,17 +962,22 @@
   // --------------------------------------------------------------------------
 
   // Block n uses window n mod 8 and data half n mod 2. The data for block
-  // n + 1 is sent while block n is searched, then PARAM0 is raised.
-  task automatic search_stream(int blocks, bit tracker_cases);
+  // n + 1 is sent while block n is searched, then PARAM0 is raised. With a
+  // ring depth, block n uses frame rows 16 n to 16 n + 31 in the ring. A
+  // ring of fewer than 48 rows cannot hold the next sixteen rows beside the
+  // window being searched, so they are sent after that block's result word.
+  task automatic search_stream(int blocks, bit tracker_cases, int depth = 0, string figure = "search_cycles");
     bit [31:0] expected [$];
     bit [31:0] word;
     int        ties;
     int        dy;
     int        dx;
     bit        fixed;
+    bit        rows_after_result;
     int        interval;
     int        longest;
 
+    rows_after_result = depth != 0 && depth < 48;
     for (int block = 0; block < blocks; block++) begin
       if (block > 1) begin
         wait_results(block - 1, 4 * SEARCH_LIMIT);
@@ -921,16 +985,34 @@
       if (tracker_cases) begin
         images.tracker_block(block, dy, dx, fixed);
       end else begin
-        images.random_window();
+        if (depth != 0 && block > 0) begin
+          images.slide_window();
+        end else begin
+          images.random_window();
+        end
         dy    = random_range(-8, 8);
         dx    = random_range(-8, 8);
         fixed = (block % 4 == 1);
         images.plant_block(dy, dx, fixed ? 0 : random_range(5, 40));
       end
-      queue_window(block % 8);
-      queue_block(block % 2);
+      if (rows_after_result && block > 0) begin
+        queue_block(block % 2);
+        fill_drain();
+        wait_results(block, 4 * SEARCH_LIMIT);
+        queue_ring_window(block, depth);
+      end else if (depth != 0) begin
+        queue_ring_window(block, depth);
+        queue_block(block % 2);
+      end else begin
+        queue_window(block % 8);
+        queue_block(block % 2);
+      end
       fill_drain();
-      word = images.expected_best(block % 8, block % 2, ties);
+      if (depth != 0) begin
+        word = images.window_best((16 * block) % depth, depth, block % 2, ties);
+      end else begin
+        word = images.expected_best(block % 8, block % 2, ties);
+      end
       expected.push_back(word);
       if (fixed) begin
         check_word($sformatf("exact match of block %0d", block), word, {16'h0, 8'(dy), 8'(dx)});
@@ -968,9 +1050,9 @@
       if (interval > longest) longest = interval;
     end
     if (!tracker_cases) begin
-      $display("FIGURE search_cycles %0d", longest);
+      $display("FIGURE %s %0d", figure, longest);
       if (longest > SEARCH_LIMIT) begin
-        fail($sformatf("%0d cycles between result words, limit %0d", longest, SEARCH_LIMIT));
+        fail($sformatf("%s: %0d cycles between result words, limit %0d", figure, longest, SEARCH_LIMIT));
       end
     end
     expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "status after the last block");
@@ -1591,7 +1673,7 @@
 
     start_bench();
     patterns       = {32'hFFFF_FFFF, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h8000_0001, 32'h0123_4567, 32'h0000_0000};
-    read_only      = {REG_STATUS, REG_BLOCKS, REG_RING_DEPTH, 8'h18, 8'h1C, 8'h20, 8'hFC};
+    read_only      = {REG_STATUS, REG_BLOCKS, 8'h18, 8'h1C, 8'h20, 8'hFC};
     halted_offsets = {8'h01, 8'h02, 8'h03, 8'h09, 8'h0D};
 
     // Reset values
@@ -1619,7 +1701,7 @@
     end
     expect_reg(REG_STATUS, STATUS_EMPTY, "STATUS after a write");
     expect_reg(REG_BLOCKS, 0, "BLOCKS after a write");
-    expect_reg(REG_RING_DEPTH, 0, "RING_DEPTH after a write");
+    expect_reg(REG_RING_DEPTH, 0, "RING_DEPTH after writes elsewhere");
     expect_reg(8'h18, 0, "unused offset after a write");
     expect_reg(8'h20, 0, "unlisted offset after a write");
     expect_reg(REG_CTRL, 0, "CTRL after writes elsewhere");
@@ -1902,6 +1984,461 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // Ring depth
+  // --------------------------------------------------------------------------
+  localparam int RING_LIST     = 256;
+  localparam int STREAM_DEPTH  = 60;
+  localparam int STREAM_BLOCKS = 12;
+  localparam int SHORT_DEPTH   = 32;
+  localparam int RING_GROUPS   = 48;
+
+  function automatic int ring_row(int sum, int depth);
+    int row;
+    row = sum % 256;
+    if (depth != 0 && row >= depth) begin
+      row = row - depth;
+    end
+    return row;
+  endfunction
+
+  // Written with the core halted and read back
+  task automatic ring_depth_set(int depth);
+    reg_set(REG_RING_DEPTH, 32'(depth));
+    expect_reg_model(REG_RING_DEPTH, 32'(depth), "RING_DEPTH written while halted");
+  endtask
+
+  // Pixels of row r hold r or r + 1 (row 255 holds 255), and pixels 15 and
+  // 16, which every lane takes, hold r. Against a vector row of 0 each lane
+  // then costs 16 r to 16 r + 15, so the cost names the row that was read.
+  function automatic void queue_tagged_rows();
+    bit [7:0] pixels [32];
+    for (int row = 0; row < 256; row++) begin
+      foreach (pixels[pixel]) begin
+        pixels[pixel] = 8'(row);
+        if (row < 255 && pixel != 15 && pixel != 16 && random_below(2) == 1) begin
+          pixels[pixel] = 8'(row + 1);
+        end
+      end
+      for (int bank = 0; bank < 8; bank++) begin
+        queue_fill(12'(8 * row + bank), {pixels[4 * bank + 3], pixels[4 * bank + 2],
+                                         pixels[4 * bank + 1], pixels[4 * bank]});
+      end
+    end
+  endfunction
+
+  // --------------------------------------------------------------------------
+  // Test: ring rows
+  // --------------------------------------------------------------------------
+
+  // Vector registers of 0 against tagged rows
+  task automatic ring_rows_setup();
+    for (int word = 0; word < 64; word++) begin
+      queue_fill(12'h800 + 12'(word), 32'h0);
+    end
+    queue_tagged_rows();
+    load_program("tests/cases/ring_rows.hex");
+  endtask
+
+  // Sixteen words for each base, one for each row field, at the depth that
+  // the design holds. A depth written while the program runs is ignored.
+  task automatic ring_rows_run(int depth, int bases [$], int running_depth = -1);
+    bit [31:0] expected [$];
+    bit [31:0] status;
+    int        rows [$];
+    int        row;
+    int        results_before;
+
+    foreach (bases[index]) begin
+      queue_fill(12'h800 + 12'(RING_LIST + index), 32'(bases[index]));
+    end
+    fill_drain();
+    foreach (bases[index]) begin
+      for (int field = 0; field < 16; field++) begin
+        row = ring_row(bases[index] + field, depth);
+        rows.push_back(row);
+        expected.push_back(images.row_best(row, 4 * field, field % 8));
+      end
+    end
+
+    results_before = result_log.size();
+    reg_set(REG_PARAM0, 4 * RING_LIST);
+    reg_set(REG_PARAM1, 32'(bases.size()));
+    reg_set(REG_CTRL, 1);
+    if (running_depth >= 0) begin
+      reg_set(REG_RING_DEPTH, 32'(running_depth));
+      reg_get(REG_STATUS, status);
+      if (!status[0]) begin
+        fail("row fields ended before the write while running");
+      end
+      expect_reg_model(REG_RING_DEPTH, 32'(depth), $sformatf("RING_DEPTH after %0d written while running", running_depth));
+    end
+    wait_results(results_before + expected.size(), 40 * expected.size());
+    wait_halted(2000, $sformatf("row fields at depth %0d", depth));
+    for (int index = 0; index < expected.size() && results_before + index < result_log.size(); index++) begin
+      check_word($sformatf("depth %0d, base %0d, row field %0d, row %0d (cost of row %0d seen)", depth,
+                           bases[index / 16], index % 16, rows[index],
+                           result_log[results_before + index].data[31:16] / 16),
+                 result_log[results_before + index].data, expected[index]);
+    end
+  endtask
+
+  task automatic ring_rows_case(int depth, int bases [$], int running_depth = -1);
+    ring_depth_set(depth);
+    ring_rows_run(depth, bases, running_depth);
+  endtask
+
+  task automatic test_ring_rows();
+    start_bench();
+    ready_mode    = READY_HIGH;
+    compare_model = 1'b1;
+    ring_rows_setup();
+
+    // Bases that wrap after field 1, reach the depth at field 15 and stop
+    // one short of it. Between them the depths set and clear every bit.
+    ring_rows_case(32, {0, 16, 17, 31});
+    ring_rows_case(240, {100, 224, 225, 239});
+    ring_rows_case(85, {3, 69, 70, 84});
+    ring_rows_case(170, {60, 154, 155, 169});
+    ring_rows_case(127, {5, 111, 112, 126});
+    ring_rows_case(48, {32, 33, 40, 47});
+
+    // Depth 0 turns the wrap off, rows are base + field mod 256 again
+    ring_rows_case(0, {17, 31, 225, 239, 250});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: ring collisions
+  // --------------------------------------------------------------------------
+
+  // Fill words into one row, each waiting at most a few cycles. Words that
+  // meet reads of their row are deferred and back up the fill buffer.
+  task automatic ring_fill_row(int row, bit same_words, bit meets, string what);
+    fill_wait_limit   = 12;
+    fill_stall_cycles = 0;
+    for (int index = 0; index < 120; index++) begin
+      queue_fill(12'(8 * row + index % 8), same_words ? images.ref_image[8 * row + index % 8] : random_word());
+    end
+    fill_drain();
+    fill_wait_limit = 200;
+    $display("%s: words into row %0d held the fill port for %0d cycles", what, row, fill_stall_cycles);
+    if (meets && fill_stall_cycles == 0) begin
+      fail($sformatf("%s: fill words into row %0d never met its reads", what, row));
+    end else if (!meets && fill_stall_cycles != 0) begin
+      fail($sformatf("%s: fill words into row %0d waited, but the reads are of another row", what, row));
+    end
+  endtask
+
+  // The program reads row field 10 of the base, first in committed groups
+  // of sixteen, then on almost every cycle. The wrapped row's own words are
+  // sent again during the groups, so every read returns the same row and a
+  // read that is repeated or lost where it meets a write changes a group's
+  // sum. New words follow while the row is read on almost every cycle.
+  task automatic ring_collide_case(int depth, int base);
+    bit [31:0] single;
+    bit [31:0] group;
+    string     what;
+    int        wrapped;
+    int        plain;
+    int        results_before;
+
+    wrapped = ring_row(base + 10, depth);
+    plain   = base + 10;
+    what    = $sformatf("depth %0d, base %0d", depth, base);
+    ring_depth_set(depth);
+    single         = images.row_best(wrapped, 40, 0);
+    group          = {16'(16 * single[31:16]), single[15:0]};
+    results_before = result_log.size();
+    reg_set(REG_PARAM0, RING_GROUPS);
+    reg_set(REG_PARAM1, 32'(base));
+    reg_set(REG_CTRL, 1);
+    repeat (20) @(negedge clk);
+
+    // Groups
+    ring_fill_row(wrapped, 1'b1, 1'b1, what);
+    ring_fill_row(plain, 1'b1, 1'b0, what);
+    if (result_log.size() >= results_before + RING_GROUPS) begin
+      fail($sformatf("%s: the groups ended before the fill words", what));
+    end
+    wait_results(results_before + RING_GROUPS, 100 * RING_GROUPS);
+    for (int index = 0; index < RING_GROUPS && results_before + index < result_log.size(); index++) begin
+      check_word($sformatf("%s: group %0d of sixteen reads of row %0d", what, index, wrapped),
+                 result_log[results_before + index].data, group);
+    end
+
+    // New words, then one committed read of them
+    ring_fill_row(wrapped, 1'b0, 1'b1, what);
+    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_EMPTY, "status while reading one row");
+    reg_set(REG_PARAM0, 0);
+    wait_results(results_before + RING_GROUPS + 1, 2000);
+    wait_halted(1000, $sformatf("reads of row %0d", wrapped));
+    if (result_log.size() > results_before + RING_GROUPS) begin
+      check_word($sformatf("%s: row %0d after the fill words that met its reads", what, wrapped),
+                 result_log[results_before + RING_GROUPS].data, images.row_best(wrapped, 40, 3));
+    end
+
+    // Depth 0 reads base + 10 itself, PARAM0 still 0
+    results_before = result_log.size();
+    ring_depth_set(0);
+    reg_set(REG_CTRL, 1);
+    wait_results(results_before + 1, 2000);
+    wait_halted(1000, $sformatf("read of row %0d with the wrap off", plain));
+    if (result_log.size() > results_before) begin
+      check_word($sformatf("row %0d with the wrap off", plain), result_log[results_before].data,
+                 images.row_best(plain, 40, 3));
+    end
+  endtask
+
+  task automatic test_ring_collide();
+    start_bench();
+    ready_mode    = READY_HIGH;
+    compare_model = 1'b1;
+    for (int index = 0; index < 2048; index++) begin
+      queue_fill(12'(index), random_word());
+    end
+    load_program("tests/cases/ring_hammer.hex");
+    ring_collide_case(48, 40);
+    ring_collide_case(32, 31);
+    ring_collide_case(240, 239);
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: ring depth register
+  // --------------------------------------------------------------------------
+
+  localparam int      PAIR_CORE   = 50;
+  localparam realtime RCLK_PERIOD = 50.0;
+  localparam int      HALT_STEPS  = 21;
+  localparam int      HALT_SIDE   = 8;
+
+  // RUN is written, and a second access is raised exactly pair_rclk rclk
+  // cycles later, PAIR_CORE core periods: 12 cycles at 12.0 ns and 10 at
+  // 10.0 ns. The second access then reaches the core exactly 50 cycles after
+  // RUN rises, whatever the phase of the clocks. Both must take the same
+  // number of rclk cycles to their acknowledge, or one was not taken at the
+  // first edge after its request.
+  int pair_rclk;
+
+  task automatic access_after_run(bit write, bit [7:0] addr, bit [31:0] wdata, output bit [31:0] rdata);
+    int run_latency;
+    int access_latency;
+
+    pair_rclk = int'(PAIR_CORE * clk_period / RCLK_PERIOD);
+    if (pair_rclk * RCLK_PERIOD - PAIR_CORE * clk_period > 0.001 ||
+        PAIR_CORE * clk_period - pair_rclk * RCLK_PERIOD > 0.001) begin
+      fail($sformatf("%0d core periods of %0.3f ns are no whole number of rclk cycles", PAIR_CORE, clk_period));
+    end
+    run_latency    = -1;
+    access_latency = -1;
+    rdata          = '0;
+    repeat (4) @(negedge rclk);
+    raise_request(1'b1, REG_CTRL, 32'h1);
+    model.reg_write(REG_CTRL, 32'h1);
+    for (int edges = 1; edges <= pair_rclk + ACK_LIMIT; edges++) begin
+      @(negedge rclk);
+      if (edges == pair_rclk) begin
+        if (reg_req !== 1'b0 || reg_ack !== 1'b0) begin
+          fail("the RUN write had not ended when the timed access was due");
+        end
+        raise_request(write, addr, wdata);
+      end else if (reg_req === 1'b1 && reg_ack === 1'b1) begin
+        if (edges < pair_rclk) begin
+          run_latency = edges;
+        end else begin
+          access_latency = edges - pair_rclk;
+          rdata          = reg_rdata;
+        end
+        reg_req = 1'b0;
+      end else if (edges > pair_rclk && reg_req === 1'b0 && reg_ack === 1'b0) begin
+        break;
+      end
+    end
+    if (access_latency < 0 || access_latency != run_latency) begin
+      fail($sformatf("access to 0x%02h acknowledged after %0d rclk cycles, the RUN write after %0d", addr,
+                     access_latency, run_latency));
+    end
+  endtask
+
+  // Each step skips one more no-op before EBREAK, so the timed access falls
+  // one core cycle later against the halt. CTRL read at every step finds the
+  // cycle in which EBREAK clears RUN, the last one that reads RUN as 1. The
+  // interface then fixes STATUS and the outcome of a RING_DEPTH write at
+  // every step around it.
+  task automatic accesses_across_halt();
+    bit [31:0] run_seen [HALT_STEPS];
+    bit [31:0] status_seen [HALT_STEPS];
+    bit [31:0] expected;
+    bit [31:0] seen;
+    int        boundary;
+    int        old_depth;
+    int        new_depth;
+    int        ignored;
+    int        stored;
+
+    load_program("tests/cases/ring_halt.hex");
+    for (int step = 0; step < HALT_STEPS; step++) begin
+      reg_set(REG_PARAM0, 32'(4 * step));
+      access_after_run(1'b0, REG_CTRL, '0, run_seen[step]);
+      wait_halted(1000, $sformatf("CTRL read at step %0d", step));
+      access_after_run(1'b0, REG_STATUS, '0, status_seen[step]);
+      wait_halted(1000, $sformatf("STATUS read at step %0d", step));
+    end
+
+    boundary = -1;
+    for (int step = 0; step < HALT_STEPS; step++) begin
+      if (run_seen[step] == 32'h1) begin
+        boundary = step;
+      end
+    end
+    if (boundary < HALT_SIDE || boundary >= HALT_STEPS - HALT_SIDE) begin
+      fail($sformatf("RUN last read as 1 at step %0d, not %0d steps inside the sweep", boundary, HALT_SIDE));
+      return;
+    end
+
+    // The two cycles after EBREAK leaves EX show neither bit, and RUN is
+    // still 1 in both
+    for (int step = 0; step < HALT_STEPS; step++) begin
+      check_word($sformatf("CTRL at step %0d, %0d cycles from the clear of RUN", step, step - boundary),
+                 run_seen[step], (step <= boundary) ? 32'h1 : 32'h0);
+      if (step < boundary - 1) begin
+        expected = STATUS_RUNNING | STATUS_EMPTY;
+      end else if (step <= boundary) begin
+        expected = STATUS_EMPTY;
+      end else begin
+        expected = STATUS_HALTED | STATUS_EMPTY;
+      end
+      check_word($sformatf("STATUS at step %0d, %0d cycles from the clear of RUN", step, step - boundary),
+                 status_seen[step], expected);
+    end
+
+    // RING_DEPTH writes at the same steps
+    ignored = 0;
+    stored  = 0;
+    for (int step = 0; step < HALT_STEPS; step++) begin
+      old_depth = 40 + step;
+      new_depth = 200 - step;
+      ring_depth_set(old_depth);
+      reg_set(REG_PARAM0, 32'(4 * step));
+      access_after_run(1'b1, REG_RING_DEPTH, 32'h5A5A_5A00 | 32'(new_depth), seen);
+      wait_halted(1000, $sformatf("RING_DEPTH write at step %0d", step));
+      reg_get(REG_RING_DEPTH, seen);
+      expected = (step <= boundary) ? 32'(old_depth) : 32'(new_depth);
+      check_word($sformatf("RING_DEPTH written at step %0d, %0d cycles from the clear of RUN", step,
+                           step - boundary), seen, expected);
+      if (step <= boundary) begin
+        ignored++;
+      end else begin
+        stored++;
+      end
+      model.reg_write(REG_RING_DEPTH, expected);
+    end
+    $display("accesses across the halt: RUN cleared at step %0d of 0 to %0d, neither RUNNING nor HALTED at %0d and %0d",
+             boundary, HALT_STEPS - 1, boundary - 1, boundary);
+    $display("RING_DEPTH writes across the halt: %0d ignored, %0d stored", ignored, stored);
+  endtask
+
+  task automatic test_ring_regs();
+    bit [31:0] values [$];
+    int        results_before;
+
+    start_bench();
+    ready_mode    = READY_HIGH;
+    compare_model = 1'b1;
+
+    // Reset value, then bits 7:0 of every write while halted, legal or not
+    expect_reg_model(REG_RING_DEPTH, 0, "RING_DEPTH reset value");
+    values = {32'h0000_0020, 32'hFFFF_FFF0, 32'h1234_5655, 32'h8000_00AA, 32'h0000_0001, 32'h0000_001F,
+              32'h0000_00F1, 32'h0000_00FF, 32'h0000_0100, 32'hFFFF_FF3C};
+    foreach (values[index]) begin
+      reg_set(REG_RING_DEPTH, values[index]);
+      expect_reg_model(REG_RING_DEPTH, 32'(values[index][7:0]), $sformatf("RING_DEPTH after 0x%08h written",
+                                                                          values[index]));
+    end
+
+    // Unaligned offsets beside it
+    for (int offset = 8'h15; offset <= 8'h17; offset++) begin
+      reg_set(8'(offset), 32'hFFFF_FFFF);
+      expect_reg(8'(offset), 0, "unaligned offset beside RING_DEPTH");
+    end
+    expect_reg_model(REG_RING_DEPTH, 32'h3C, "RING_DEPTH after writes to 0x15 to 0x17");
+
+    // Core loads see it and core stores leave it
+    load_program("tests/cases/ring_regs.hex");
+    results_before = result_log.size();
+    reg_set(REG_PARAM0, 0);
+    reg_set(REG_CTRL, 1);
+    wait_halted(2000, "loads and stores of RING_DEPTH");
+    if (result_log.size() != results_before + 3) begin
+      fail($sformatf("RING_DEPTH program sent %0d words, expected 3", result_log.size() - results_before));
+    end else begin
+      check_word("RING_DEPTH at 0x1014", result_log[results_before].data, 32'h3C);
+      check_word("RING_DEPTH after stores to 0x1014", result_log[results_before + 1].data, 32'h3C);
+      check_word("RING_DEPTH byte at 0x1014", result_log[results_before + 2].data, 32'h3C);
+    end
+    expect_reg_model(REG_RING_DEPTH, 32'h3C, "RING_DEPTH after core stores");
+
+    // A write while running is ignored, also by the program's loads
+    results_before = result_log.size();
+    reg_set(REG_PARAM0, 400);
+    reg_set(REG_CTRL, 1);
+    reg_set(REG_RING_DEPTH, 32'h99);
+    expect_reg(REG_STATUS, STATUS_RUNNING | STATUS_EMPTY, "status while the program delays");
+    expect_reg_model(REG_RING_DEPTH, 32'h3C, "RING_DEPTH after a write while running");
+    wait_halted(4000, "loads after a write while running");
+    if (result_log.size() == results_before + 3) begin
+      check_word("RING_DEPTH load after a write while running", result_log[results_before].data, 32'h3C);
+    end
+    expect_reg_model(REG_RING_DEPTH, 32'h3C, "RING_DEPTH after the run");
+
+    // Reads and writes in every core cycle around the halt
+    accesses_across_halt();
+
+    // Rows at depths outside the legal set and with bases at or above the
+    // depth, reduced once. Last, a depth written while the search runs.
+    ring_rows_setup();
+    ring_rows_case(1, {0, 7});
+    ring_rows_case(5, {0, 3, 20});
+    ring_rows_case(31, {16, 30, 62});
+    ring_rows_case(241, {226, 240, 250});
+    ring_rows_case(255, {250, 254});
+    ring_rows_case(32, {40, 70});
+    ring_rows_case(48, {32, 40, 47}, 32);
+
+    // Kept by a register-port reset, cleared by a core reset
+    ring_depth_set(32'hC5);
+    @(negedge rclk);
+    rrst_n = 1'b0;
+    repeat (4) @(negedge rclk);
+    rrst_n = 1'b1;
+    wait_reg_reset_end();
+    expect_reg_model(REG_RING_DEPTH, 32'hC5, "RING_DEPTH after a register-port reset");
+    @(negedge clk);
+    pulse_core_reset(4);
+    wait_core_reset_end();
+    expect_reg_model(REG_RING_DEPTH, 0, "RING_DEPTH after a core reset");
+    ring_rows_run(0, {240, 250});
+  endtask
+
+  // --------------------------------------------------------------------------
+  // Test: ring stream
+  // --------------------------------------------------------------------------
+  task automatic test_ring_stream();
+    start_bench();
+    load_program("tests/cases/ring_stream.hex");
+    ring_depth_set(STREAM_DEPTH);
+    ready_mode       = READY_MOSTLY;
+    compare_model    = 1'b1;
+    fill_gap_percent = 10;
+    search_stream(STREAM_BLOCKS, 1'b0, STREAM_DEPTH);
+
+    // Smallest legal depth, new rows only after each result word
+    pulse_core_reset(4);
+    wait_core_reset_end();
+    result_log.delete();
+    ring_depth_set(SHORT_DEPTH);
+    search_stream(STREAM_BLOCKS, 1'b0, SHORT_DEPTH, $sformatf("ring_search_cycles_%0d", SHORT_DEPTH));
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
   // --------------------------------------------------------------------------
   initial begin : watchdog
@@ -1962,6 +2499,10 @@
       "tracker":      test_tracker();
       "restart":      test_restart();
       "regmap":       test_regmap();
+      "ring_rows":    test_ring_rows();
+      "ring_collide": test_ring_collide();
+      "ring_regs":    test_ring_regs();
+      "ring_stream":  test_ring_stream();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
