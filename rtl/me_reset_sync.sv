// ============================================================================
// me_reset_sync.sv : reset synchronizer with test-mode bypass
// ============================================================================

module me_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // Both edges of the reset are taken on a clock edge. An asynchronous
  // assertion could drop a macro chip select inside its setup window.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan drives the reset pin directly
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
