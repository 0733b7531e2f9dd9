// ============================================================================
// me_ref_bank.sv : reference memory bank with read capture
// ============================================================================

module me_ref_bank (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

  // Fill write
  input  logic        wr_cs,
  input  logic [7:0]  wr_row,
  input  logic [31:0] wr_data,

  // Row read
  input  logic        rd_cs,
  input  logic [7:0]  rd_row,
  input  logic        capture,
  output logic [31:0] rd_data
);

  logic [31:0] rdata0_unused;
  logic [31:0] macro_rdata;

  me_sram_256x32 u_sram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .cs0       (wr_cs),
    .we0       (1'b1),
    .addr0     (wr_row),
    .wdata0    (wr_data),
    .wmask0    (4'b1111),
    .rdata0    (rdata0_unused),
    .cs1       (rd_cs),
    .addr1     (rd_row),
    .rdata1    (macro_rdata)
  );

  // Capture beside the macro
  // The capture is clocked only after a read of this bank, since a bank
  // that was not read holds stale data.
  logic capture_clk;

  me_clock_gate u_capture_gate (
    .clk     (clk),
    .enable  (capture),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= macro_rdata;
  end

endmodule
