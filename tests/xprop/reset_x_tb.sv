// ============================================================================
// reset_x_tb.sv : control outputs known after reset from X
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD  = 12.0;
  localparam realtime RCLK_PERIOD = 50.0;
  localparam int      RESET_CYCLES = 3;
  localparam int      RUN_CYCLES   = 20;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // Nothing in the block is initialised. Every input is driven to a defined
  // value from time 0.
  logic        clk  = 1'b0;
  logic        rclk = 1'b0;
  `include "innsbruck_me_ports.svh"

  initial begin
    rst_n      = 1'b0;
    rrst_n     = 1'b0;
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
  end

  always #(CLK_PERIOD / 2.0)  clk  = ~clk;
  always #(RCLK_PERIOD / 2.0) rclk = ~rclk;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // Control outputs are fill_ready, res_valid and reg_ack. The data outputs
  // res_data and reg_rdata come from flops without reset and are qualified
  // by those flags, and scan_out is read only in test mode, so all three may
  // stay unknown here.
  int  errors = 0;
  bit  core_checked;
  bit  reg_checked;
  int  core_samples;
  int  reg_samples;

  // Both outputs of the core domain are 0 in reset and known after it
  task automatic check_core(string phase, bit in_reset);
    if ($isunknown({fill_ready, res_valid}) ||
        (in_reset && {fill_ready, res_valid} != 2'b00)) begin
      if (errors < 10) begin
        $display("FAIL at %0t (%s): fill_ready %b, res_valid %b",
                 $time, phase, fill_ready, res_valid);
      end
      errors++;
    end
    core_samples++;
  endtask

  task automatic check_reg(string phase, bit in_reset);
    if ($isunknown(reg_ack) || (in_reset && reg_ack != 1'b0)) begin
      if (errors < 10) begin
        $display("FAIL at %0t (%s): reg_ack %b", $time, phase, reg_ack);
      end
      errors++;
    end
    reg_samples++;
  endtask

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  // Both pins are held low for three rclk cycles and released together.
  // Where rst_n is released before the register domain has taken its reset,
  // the core's synchronizer samples an uncleared request level and the
  // netlist shows CTRL.RUN unknown, so the release order is fixed here.
  bit released;

  initial begin
    repeat (RESET_CYCLES) @(posedge rclk);
    @(negedge rclk);
    rst_n    = 1'b1;
    rrst_n   = 1'b1;
    released = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------
  // The core's handshake flops take the reset at the third rising edge and
  // the register port's clears follow the second, so each domain's outputs
  // are checked at every falling edge from the one after that edge.
  initial begin
    repeat (3) @(posedge clk);
    while (!released) begin
      @(negedge clk);
      check_core(released ? "after reset" : "in reset", !released);
    end

    // Two edges until the release takes effect, then RUN_CYCLES more
    repeat (2 + RUN_CYCLES) begin
      @(negedge clk);
      check_core("after reset", 1'b0);
    end
    core_checked = 1'b1;
  end

  initial begin
    repeat (2) @(posedge rclk);
    while (!released) begin
      @(negedge rclk);
      check_reg(released ? "after reset" : "in reset", !released);
    end

    repeat (2 + RUN_CYCLES) begin
      @(negedge rclk);
      check_reg("after reset", 1'b0);
    end
    reg_checked = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  initial begin
    wait (core_checked && reg_checked);
    if (errors == 0) begin
      $display("PASS: fill_ready, res_valid and reg_ack known through and after reset (%0d clk and %0d rclk samples)",
               core_samples, reg_samples);
    end else begin
      $error("FAIL: %0d samples with a control output unknown or not reset", errors);
    end
    $finish;
  end

  initial begin
    #5us;
    $fatal(1, "FAIL: time limit");
  end

endmodule
