// ============================================================================
// me_sram_512x32.sv : data and instruction memory macro wrapper
// ============================================================================

module me_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,

  // Port 0, read and write
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  input  logic [3:0]  wmask0,
  output logic [31:0] rdata0,

  // Port 1, read
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  // Selects are forced off in test mode so that scan shift leaves the contents alone
  logic csb0;
  logic csb1;

  assign csb0 = ~cs0 | test_mode;
  assign csb1 = ~cs1 | test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (csb0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
