// ============================================================================
// me_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module me_reset_sync #(
  // 0: two stages, for a domain whose flops take the reset on their clear
  // pins. 1: a third stage, for a domain whose flops take it through their
  // data inputs, with rst_n_early one stage ahead of rst_n_out.
  parameter bit THIRD_STAGE = 1'b0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  // For the flops of the port handshakes, which must be low by the first
  // edge at which the logic behind them takes the reset. Only a chain of
  // three stages drives it; with two it stays 1.
  output logic rst_n_early
);

  // Both edges of the reset are taken on a clock edge. An asynchronous
  // assertion could drop a macro chip select inside its setup window.
  logic stage1;
  logic stage2;
  logic last;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives the resets directly. The pin enters the bypass through a
  // cell of its own, held at 0 in functional mode, so that synthesis cannot
  // merge the pin into the reset logic, where it would reach flops other
  // than the first stage.
  logic bypass;

  sky130_fd_sc_hd__and2_1 u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .X (bypass)
  );

  if (THIRD_STAGE) begin : g_third
    logic stage3;

    always_ff @(posedge clk) begin
      stage3 <= stage2;
    end

    assign last        = stage3;
    assign rst_n_early = bypass | (~test_mode & stage2);
  end else begin : g_two
    assign last        = stage2;
    assign rst_n_early = 1'b1;
  end

  assign rst_n_out = bypass | (~test_mode & last);

endmodule
