// ============================================================================
// me_align.sv : reference row byte aligner
// ============================================================================

module me_align
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                valid,
  input  logic [255:0]        row,
  input  logic [4:0]          offset,
  output logic [8*PIXELS-1:0] aligned
);

  // An offset above MAX_OFFSET matches no select and gives zero pixels.
  // The operation is illegal then, but the result stays defined.
  logic [MAX_OFFSET:0]  select;
  logic [8*PIXELS-1:0]  window;

  // Offset decode
  always_comb begin
    for (int shift = 0; shift <= MAX_OFFSET; shift++) begin
      select[shift] = (offset == 5'(shift));
    end
  end

  // Byte select
  always_comb begin
    window = '0;
    for (int shift = 0; shift <= MAX_OFFSET; shift++) begin
      window = window | ({8*PIXELS{select[shift]}} & row[8*shift +: 8*PIXELS]);
    end
  end

  // Output register, clocked for valid rows only
  logic gclk;

  me_clock_gate u_gate (
    .clk     (clk),
    .enable  (valid),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    aligned <= window;
  end

endmodule
