// ============================================================================
// me_sram_512x32.sv : data and instruction memory macro wrapper
// ============================================================================

module me_sram_512x32 (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        scan_en,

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

  // Port clocks
  // Each port is clocked only in the cycles in which it is selected. A
  // stopped port keeps its read data.
  logic port0_clk;
  logic port1_clk;

  me_clock_gate u_gate0 (
    .clk     (clk),
    .enable  (cs0),
    .scan_en (scan_en),
    .gclk    (port0_clk)
  );

  me_clock_gate u_gate1 (
    .clk     (clk),
    .enable  (cs1),
    .scan_en (scan_en),
    .gclk    (port1_clk)
  );

  // Selects are forced off in test mode so that scan shift leaves the contents alone
  logic csb0;
  logic csb1;

  assign csb0 = ~cs0 | test_mode;
  assign csb1 = ~cs1 | test_mode;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clk),
    .csb0   (csb0),
    .web0   (~we0),
    .wmask0 (wmask0),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (port1_clk),
    .csb1   (csb1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
