// ============================================================================
// me_vrf.sv : vector register file, 16 x 128 bits
// ============================================================================

module me_vrf (
  input  logic         clk,
  input  logic         scan_en,

  // Write ports
  input  logic         we0,
  input  logic [3:0]   waddr0,
  input  logic [1:0]   wquarter0,
  input  logic [31:0]  wdata0,
  input  logic         we1,
  input  logic [3:0]   waddr1,
  input  logic [1:0]   wquarter1,
  input  logic [31:0]  wdata1,

  // Read port 0, current row for the lanes
  input  logic         rvalid0,
  input  logic [3:0]   raddr0,
  output logic [127:0] rdata0,

  // Read port 1, single quarter
  input  logic [3:0]   raddr1,
  input  logic [1:0]   rquarter1,
  output logic [31:0]  rdata1
);

  logic [127:0] entries [16];
  logic [127:0] read_entry;

  // --------------------------------------------------------------------------
  // Storage, one clock gate per quarter
  // --------------------------------------------------------------------------
  // Port 1 wins when both ports write the same quarter.
  for (genvar entry = 0; entry < 16; entry++) begin : g_entry
    for (genvar quarter = 0; quarter < 4; quarter++) begin : g_quarter
      logic        hit0;
      logic        hit1;
      logic        gclk;
      logic [31:0] word;

      assign hit0 = we0 & (waddr0 == 4'(entry)) & (wquarter0 == 2'(quarter));
      assign hit1 = we1 & (waddr1 == 4'(entry)) & (wquarter1 == 2'(quarter));

      me_clock_gate u_gate (
        .clk     (clk),
        .enable  (hit0 | hit1),
        .scan_en (scan_en),
        .gclk    (gclk)
      );

      always_ff @(posedge gclk) begin
        word <= hit1 ? wdata1 : wdata0;
      end

      assign entries[entry][32*quarter +: 32] = word;
    end
  end

  // --------------------------------------------------------------------------
  // Read port 0
  // --------------------------------------------------------------------------
  assign read_entry = entries[raddr0];

  logic read_clk;

  me_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (rvalid0),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata0 <= read_entry;
  end

  // --------------------------------------------------------------------------
  // Read port 1
  // --------------------------------------------------------------------------
  assign rdata1 = entries[raddr1][32*rquarter1 +: 32];

endmodule
