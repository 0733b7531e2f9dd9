# ============================================================================
# status_bench.patch : STATUS run of the testbench
# ============================================================================
--- a/tb/innsbruck_me_tb.sv
+++ b/tb/innsbruck_me_tb.sv
@@ -1904,2 +1904,335 @@
   // --------------------------------------------------------------------------
+  // Test: status
+  // --------------------------------------------------------------------------
+  localparam int STATUS_GAP_RCLK   = 12;
+  localparam int STATUS_AFTER_RCLK = 6;
+  localparam int STATUS_STEPS      = 14;
+  localparam int STATUS_MARGIN     = 4;
+  localparam int STATUS_SETTLE     = 100;
+
+  typedef struct {
+    bit        write;
+    bit [7:0]  addr;
+    bit [31:0] wdata;
+    int        due;
+    int        latency;
+    bit [31:0] rdata;
+  } timed_access_t;
+
+  // RUN is written 1 at rclk edge 0 and each later access is raised at its
+  // own edge. 600 ns is 50 core periods and 300 ns is 25, so an access
+  // raised 12 or 6 edges after another is performed exactly 50 or 25 core
+  // cycles after it, whatever the phase of the clocks. Every access must
+  // be acknowledged after as many edges as the start, or a request waited.
+  // The model sees only the start, because it has no cycle timing and each
+  // start clears it.
+  task automatic timed_accesses(ref timed_access_t accesses [$]);
+    int start_latency;
+    int next;
+    int last;
+    bit reached;
+
+    foreach (accesses[index]) begin
+      accesses[index].latency = -1;
+      accesses[index].rdata   = '0;
+    end
+    start_latency = -1;
+    next          = 0;
+    last          = accesses.size() - 1;
+    repeat (4) @(negedge rclk);
+    raise_request(1'b1, REG_CTRL, 32'h1);
+    model.reg_write(REG_CTRL, 32'h1);
+
+    for (int edges = 1; edges < accesses[last].due + ACK_LIMIT && accesses[last].latency < 0; edges++) begin
+      @(negedge rclk);
+      if (reg_req === 1'b1 && reg_ack === 1'b1) begin
+        if (next == 0) begin
+          start_latency = edges;
+        end else begin
+          accesses[next - 1].latency = edges - accesses[next - 1].due;
+          accesses[next - 1].rdata   = reg_rdata;
+        end
+        reg_req = 1'b0;
+      end
+      if (next <= last && edges == accesses[next].due) begin
+        if (reg_req !== 1'b0 || reg_ack !== 1'b0) begin
+          fail($sformatf("access to 0x%02h due at edge %0d while the one before had not ended", accesses[next].addr,
+                         accesses[next].due));
+        end
+        raise_request(accesses[next].write, accesses[next].addr, accesses[next].wdata);
+        next++;
+      end
+    end
+    @(negedge rclk);
+    wait_ack(1'b0, ACK_LIMIT, "end of a timed access", reached);
+
+    foreach (accesses[index]) begin
+      if (accesses[index].latency < 0 || accesses[index].latency != start_latency) begin
+        fail($sformatf("access to 0x%02h acknowledged after %0d rclk cycles, the start after %0d",
+                       accesses[index].addr, accesses[index].latency, start_latency));
+      end
+    end
+  endtask
+
+  task automatic read_after_run(bit [7:0] addr, output bit [31:0] rdata);
+    timed_access_t accesses [$];
+    accesses = '{'{write: 1'b0, addr: addr, wdata: '0, due: STATUS_GAP_RCLK, latency: -1, rdata: '0}};
+    timed_accesses(accesses);
+    rdata = accesses[0].rdata;
+  endtask
+
+  // Each step skips one more no-op, so the read lands one core cycle later
+  // against the halt. The last step that reads RUN as 1 is cycle 2 of the
+  // halt table, and cycles -2 to 3 must lie inside the sweep.
+  task automatic status_across_halt(output int boundary);
+    bit [31:0] run_seen [STATUS_STEPS];
+    bit [31:0] status_seen [STATUS_STEPS];
+    bit [31:0] expected;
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
+      boundary = -1;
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
+  // A write of CTRL is raised where the halt sweep raised its read, so it
+  // is performed in the same cycle of the halt, and CTRL or STATUS is read
+  // 25 core cycles after it. That is the earliest read the port allows at a
+  // fixed distance. A start in cycle 3 or later runs the program again, and
+  // its EBREAK is then at least 39 core cycles away, so the read finds it
+  // running. The registers are read again once every run has ended.
+  task automatic ctrl_across_halt(int boundary);
+    timed_access_t accesses [$];
+    bit [7:0]      reads [2];
+    bit [31:0]     soon [2];
+    bit [31:0]     late [2];
+    string         outcome;
+    string         what;
+    int            halt_cycle;
+    int            stopped;
+    int            halted;
+    int            restarted;
+
+    stopped   = 0;
+    halted    = 0;
+    restarted = 0;
+    reads     = '{REG_CTRL, REG_STATUS};
+    for (int step = 0; step < STATUS_STEPS; step++) begin
+      halt_cycle = step - boundary + 2;
+      reg_set(REG_PARAM0, 32'(4 * step));
+      for (int value = 0; value <= 1; value++) begin
+        // Outcome of the write by the cycle in which it is performed. A
+        // write of 0 in cycle 1 takes effect after the EBREAK has passed
+        // into WB, which does not look at RUN, so HALTED rises in cycle 3
+        // as after any halt.
+        if (value == 1 && halt_cycle >= 3) begin
+          outcome = "started again";
+          soon    = '{32'h1, STATUS_RUNNING | STATUS_EMPTY};
+          late    = '{32'h0, STATUS_HALTED | STATUS_EMPTY};
+          restarted++;
+        end else if (value == 0 && halt_cycle <= 0) begin
+          outcome = "stopped";
+          soon    = '{32'h0, STATUS_EMPTY};
+          late    = '{32'h0, STATUS_EMPTY};
+          stopped++;
+        end else begin
+          outcome = "halted";
+          soon    = '{32'h0, STATUS_HALTED | STATUS_EMPTY};
+          late    = '{32'h0, STATUS_HALTED | STATUS_EMPTY};
+          halted++;
+        end
+
+        foreach (reads[index]) begin
+          what     = $sformatf("%0d written in cycle %0d of the halt (%s)", value, halt_cycle, outcome);
+          accesses = '{'{write: 1'b1, addr: REG_CTRL, wdata: 32'(value), due: STATUS_GAP_RCLK, latency: -1,
+                         rdata: '0},
+                       '{write: 1'b0, addr: reads[index], wdata: '0,
+                         due: STATUS_GAP_RCLK + STATUS_AFTER_RCLK, latency: -1, rdata: '0}};
+          timed_accesses(accesses);
+          check_word($sformatf("%s right after %s", index == 0 ? "CTRL" : "STATUS", what), accesses[1].rdata,
+                     soon[index]);
+          repeat (STATUS_SETTLE) @(negedge clk);
+          expect_reg(REG_CTRL, late[0], {"CTRL once settled after ", what});
+          expect_reg(REG_STATUS, late[1], {"STATUS once settled after ", what});
+        end
+      end
+    end
+    $display("CTRL writes across the halt: cycles %0d to %0d, %0d stopped, %0d halted, %0d started again",
+             2 - boundary, STATUS_STEPS + 1 - boundary, stopped, halted, restarted);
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
+    int boundary;
+
+    start_bench();
+    compare_model    = 1'b0;
+    fill_gap_percent = 0;
+    status_clear_stalled();
+    status_across_halt(boundary);
+    if (boundary >= 0) begin
+      ctrl_across_halt(boundary);
+    end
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
@@ -1963,2 +2296,3 @@
       "restart":      test_restart();
+      "status":       test_status();
       "regmap":       test_regmap();
@@ -1966,4 +2300,9 @@
     endcase
 
+    // +status adds the status test to another one in the same run
+    if (test_name != "status" && $test$plusargs("status")) begin
+      test_status();
+    end
+
     model_check_error();
     repeat (10) @(negedge clk);
