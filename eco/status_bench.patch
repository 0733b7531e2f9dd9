# ============================================================================
# status_bench.patch : STATUS run of the testbench
# ============================================================================
--- a/tb/innsbruck_me_tb.sv
+++ b/tb/innsbruck_me_tb.sv
@@ -1904,2 +1904,228 @@
   // --------------------------------------------------------------------------
+  // Test: status
+  // --------------------------------------------------------------------------
+  localparam int STATUS_GAP_RCLK = 12;
+  localparam int STATUS_STEPS    = 14;
+  localparam int STATUS_MARGIN   = 4;
+
+  // RUN is written 1 and a read is raised STATUS_GAP_RCLK rclk cycles after
+  // the write. 600 ns is 50 core periods, so the read is performed a fixed
+  // number of core cycles after the start whatever the phase of the clocks.
+  // Both acknowledges must take equally long, or a request waited.
+  task automatic read_after_run(bit [7:0] addr, output bit [31:0] rdata);
+    int latency [2];
+    int access;
+    bit reached;
+
+    latency = '{-1, -1};
+    access  = 0;
+    rdata   = '0;
+    repeat (4) @(negedge rclk);
+    raise_request(1'b1, REG_CTRL, 32'h1);
+    model.reg_write(REG_CTRL, 32'h1);
+    for (int edges = 1; edges < STATUS_GAP_RCLK + ACK_LIMIT && latency[1] < 0; edges++) begin
+      @(negedge rclk);
+      if (reg_req === 1'b1 && reg_ack === 1'b1) begin
+        latency[access] = edges - access * STATUS_GAP_RCLK;
+        rdata           = reg_rdata;
+        reg_req         = 1'b0;
+      end else if (edges == STATUS_GAP_RCLK) begin
+        if (reg_ack !== 1'b0) begin
+          fail("the write of RUN had not ended when the timed read was due");
+        end
+        raise_request(1'b0, addr, '0);
+        access = 1;
+      end
+    end
+    @(negedge rclk);
+    wait_ack(1'b0, ACK_LIMIT, "end of a timed read", reached);
+    if (latency[1] < 0 || latency[1] != latency[0]) begin
+      fail($sformatf("read of 0x%02h acknowledged after %0d rclk cycles, the write of RUN after %0d", addr,
+                     latency[1], latency[0]));
+    end
+  endtask
+
+  // Each step skips one more no-op, so the read lands one core cycle later
+  // against the halt. The last step that reads RUN as 1 is cycle 2 of the
+  // halt table, and cycles -2 to 3 must lie inside the sweep.
+  task automatic status_across_halt();
+    bit [31:0] run_seen [STATUS_STEPS];
+    bit [31:0] status_seen [STATUS_STEPS];
+    bit [31:0] expected;
+    int        boundary;
+    int        halt_cycle;
+
+    load_program("tests/cases/status_halt.hex");
+    for (int step = 0; step < STATUS_STEPS; step++) begin
+      reg_set(REG_PARAM0, 32'(4 * step));
+      read_after_run(REG_CTRL, run_seen[step]);
+      wait_halted(1000, $sformatf("CTRL read at step %0d", step));
+      read_after_run(REG_STATUS, status_seen[step]);
+      wait_halted(1000, $sformatf("STATUS read at step %0d", step));
+    end
+
+    boundary = -1;
+    foreach (run_seen[step]) begin
+      if (run_seen[step] == 32'h1) boundary = step;
+    end
+    if (boundary < STATUS_MARGIN || boundary > STATUS_STEPS - 2) begin
+      fail($sformatf("RUN last read as 1 at step %0d, outside steps %0d to %0d", boundary, STATUS_MARGIN,
+                     STATUS_STEPS - 2));
+      return;
+    end
+
+    // RUNNING up to cycle 2, HALTED from cycle 3, never neither
+    foreach (status_seen[step]) begin
+      halt_cycle = step - boundary + 2;
+      expected   = (halt_cycle <= 2) ? STATUS_RUNNING | STATUS_EMPTY : STATUS_HALTED | STATUS_EMPTY;
+      check_word($sformatf("CTRL in cycle %0d of the halt", halt_cycle), run_seen[step], 32'(halt_cycle <= 2));
+      check_word($sformatf("STATUS in cycle %0d of the halt", halt_cycle), status_seen[step], expected);
+    end
+    $display("STATUS across the halt: cycles %0d to %0d read, RUN last 1 at step %0d", 2 - boundary,
+             STATUS_STEPS + 1 - boundary, boundary);
+  endtask
+
+  // One word taken off the result port
+  task automatic release_word();
+    int unsigned start;
+    start      = cycle;
+    ready_mode = READY_ONE;
+    while (ready_mode == READY_ONE) begin
+      @(negedge clk);
+      if (cycle - start > 100) begin
+        fail("no result word to take");
+        ready_mode = READY_LOW;
+      end
+    end
+  endtask
+
+  // RUN cleared while me.out waits behind a full FIFO. The waiting word is
+  // dropped, the four in the FIFO leave as the port takes them, and a new
+  // start queues its words behind those still there.
+  task automatic status_clear_stalled();
+    bit [31:0] expected [$];
+    bit [31:0] status;
+
+    load_program("tests/cases/status_out.hex");
+    result_log.delete();
+    ready_mode = READY_LOW;
+    reg_set(REG_PARAM0, 10);
+    reg_set(REG_PARAM1, 32'hB000_0000);
+    reg_set(REG_CTRL, 1);
+    repeat (100) @(negedge clk);
+    expect_reg(REG_STATUS, STATUS_RUNNING | (4 << 4), "STATUS with me.out stalled");
+    reg_set(REG_CTRL, 0);
+    expect_reg(REG_CTRL, 0, "CTRL after RUN cleared with me.out stalled");
+    repeat (100) @(negedge clk);
+    expect_reg(REG_STATUS, 4 << 4, "STATUS after RUN cleared with me.out stalled");
+    expect_reg(REG_BLOCKS, 0, "BLOCKS after RUN cleared with me.out stalled");
+
+    for (int taken = 1; taken <= 2; taken++) begin
+      release_word();
+      expect_reg(REG_STATUS, 32'((4 - taken) << 4), $sformatf("STATUS after %0d words left a stopped core", taken));
+      expect_reg(REG_BLOCKS, 32'(taken), $sformatf("BLOCKS after %0d words left a stopped core", taken));
+    end
+    repeat (100) @(negedge clk);
+    expect_reg(REG_STATUS, 2 << 4, "STATUS of a stopped core with two words left");
+
+    reg_set(REG_PARAM0, 2);
+    reg_set(REG_PARAM1, 32'hC000_0000);
+    reg_set(REG_CTRL, 1);
+    repeat (100) @(negedge clk);
+    expect_reg(REG_STATUS, STATUS_HALTED | (4 << 4), "STATUS after a start behind two words");
+    for (int taken = 3; taken <= 6; taken++) begin
+      release_word();
+      status = STATUS_HALTED | 32'((6 - taken) << 4);
+      if (taken == 6) status = status | STATUS_EMPTY;
+      expect_reg(REG_STATUS, status, $sformatf("STATUS after %0d words left", taken));
+      expect_reg(REG_BLOCKS, 32'(taken), $sformatf("BLOCKS after %0d words left", taken));
+    end
+    wait_halted(1000, "start behind two words");
+    ready_mode = READY_HIGH;
+    repeat (100) @(negedge clk);
+
+    expected = {32'hB000_0000, 32'hB000_0001, 32'hB000_0002, 32'hB000_0003, 32'hC000_0000, 32'hC000_0001};
+    check_word("words after RUN was cleared with me.out stalled", 32'(result_log.size()), 32'(expected.size()));
+    for (int index = 0; index < expected.size() && index < result_log.size(); index++) begin
+      check_word($sformatf("word %0d after RUN was cleared with me.out stalled", index), result_log[index].data,
+                 expected[index]);
+    end
+  endtask
+
+  // The request is raised while the core domain is held, so the read is
+  // performed as soon as the domain leaves the reset. The result monitor is
+  // paused, because it takes a word held through the reset's first edges
+  // for a stall and would fail when the reset clears it.
+  task automatic status_core_reset(string what);
+    bit [31:0] seen;
+    bench_live = 1'b0;
+    fork
+      pulse_core_reset(16);
+      begin
+        repeat (3) @(posedge clk);
+        @(negedge rclk);
+        reg_access(1'b0, REG_STATUS, '0, seen, 1'b1);
+      end
+      begin
+        #1;
+        while (rst_n !== 1'b1) begin
+          @(negedge rclk);
+          if (rst_n === 1'b0 && reg_ack === 1'b1) fail("reg_ack rose during a core reset");
+        end
+      end
+    join
+    bench_live = 1'b1;
+    check_word($sformatf("STATUS in the first cycle after a core reset, %s", what), seen, STATUS_EMPTY);
+    expect_reg(REG_CTRL, 0, $sformatf("CTRL after a core reset, %s", what));
+    expect_reg(REG_BLOCKS, 0, $sformatf("BLOCKS after a core reset, %s", what));
+  endtask
+
+  // The request is raised in the first rclk cycle after the reset
+  task automatic status_reg_reset(bit [31:0] expected, string what);
+    bit [31:0] seen;
+    @(negedge rclk);
+    rrst_n = 1'b0;
+    repeat (4) @(negedge rclk);
+    rrst_n = 1'b1;
+    @(negedge rclk);
+    reg_access(1'b0, REG_STATUS, '0, seen, 1'b1);
+    check_word($sformatf("STATUS in the first cycle after a register-port reset, %s", what), seen, expected);
+  endtask
+
+  task automatic test_status();
+    start_bench();
+    compare_model    = 1'b0;
+    fill_gap_percent = 0;
+    status_clear_stalled();
+    status_across_halt();
+
+    // Each reset alone with the core stalled on me.out
+    load_program("tests/cases/status_out.hex");
+    ready_mode = READY_LOW;
+    reg_set(REG_PARAM0, 100);
+    reg_set(REG_PARAM1, 32'hD000_0000);
+    reg_set(REG_CTRL, 1);
+    repeat (100) @(negedge clk);
+    expect_reg(REG_STATUS, STATUS_RUNNING | (4 << 4), "STATUS before the resets, me.out stalled");
+    status_reg_reset(STATUS_RUNNING | (4 << 4), "me.out stalled");
+    expect_reg(REG_CTRL, 1, "CTRL after a register-port reset, me.out stalled");
+    expect_reg(REG_BLOCKS, 6, "BLOCKS after a register-port reset, me.out stalled");
+    status_core_reset("me.out stalled");
+
+    // And with the core halted
+    ready_mode = READY_HIGH;
+    reg_set(REG_PARAM0, 1);
+    reg_set(REG_PARAM1, 32'hE000_0000);
+    reg_set(REG_CTRL, 1);
+    wait_halted(1000, "one word before the resets");
+    expect_reg(REG_STATUS, STATUS_HALTED | STATUS_EMPTY, "STATUS before the resets, core halted");
+    status_reg_reset(STATUS_HALTED | STATUS_EMPTY, "core halted");
+    expect_reg(REG_BLOCKS, 1, "BLOCKS after a register-port reset, core halted");
+    status_core_reset("core halted");
+
+    // The four words in the FIFO at the first core reset are lost
+    check_word("words since the test started", 32'(result_log.size()), 7);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Run
@@ -1963,2 +2189,3 @@
       "restart":      test_restart();
+      "status":       test_status();
       "regmap":       test_regmap();
@@ -1966,4 +2193,9 @@
     endcase
 
+    // +status adds the status test to another one in the same run
+    if (test_name != "status" && $test$plusargs("status")) begin
+      test_status();
+    end
+
     model_check_error();
     repeat (10) @(negedge clk);
