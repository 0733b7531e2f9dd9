// ============================================================================
// me_sad_lane.sv : one SAD lane, sixteen pixels per row
// ============================================================================

module me_sad_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [127:0] ref_pixels,
  input  logic [127:0] cur_pixels,
  input  logic         s4_valid,
  input  logic         s5_valid,
  input  logic         s6_valid,
  input  logic         s6_clear,
  output logic [15:0]  acc
);

  logic [7:0]  difference [16];
  logic [8:0]  pair_sum   [8];
  logic [8:0]  pair_sum_q [8];
  logic [9:0]  quad_sum   [4];
  logic [10:0] octet_sum  [2];
  logic [11:0] row_sum;
  logic [11:0] row_sum_q;
  logic        s4_clk;
  logic        s5_clk;
  logic        s6_clk;

  // --------------------------------------------------------------------------
  // Stage clocks
  // --------------------------------------------------------------------------
  me_clock_gate u_gate_s4 (
    .clk     (clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (s4_clk)
  );

  me_clock_gate u_gate_s5 (
    .clk     (clk),
    .enable  (s5_valid),
    .scan_en (scan_en),
    .gclk    (s5_clk)
  );

  // The reset goes through the data inputs, so the gate opens for it
  me_clock_gate u_gate_s6 (
    .clk     (clk),
    .enable  (s6_valid | ~rst_n),
    .scan_en (scan_en),
    .gclk    (s6_clk)
  );

  // --------------------------------------------------------------------------
  // S4: absolute differences and first adder level
  // --------------------------------------------------------------------------
  always_comb begin
    for (int pixel = 0; pixel < 16; pixel++) begin
      if (ref_pixels[8*pixel +: 8] >= cur_pixels[8*pixel +: 8]) begin
        difference[pixel] = ref_pixels[8*pixel +: 8] - cur_pixels[8*pixel +: 8];
      end else begin
        difference[pixel] = cur_pixels[8*pixel +: 8] - ref_pixels[8*pixel +: 8];
      end
    end
  end

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_sum[pair] = {1'b0, difference[2*pair]} + {1'b0, difference[2*pair+1]};
    end
  end

  always_ff @(posedge s4_clk) begin
    pair_sum_q <= pair_sum;
  end

  // --------------------------------------------------------------------------
  // S5: rest of the adder tree
  // --------------------------------------------------------------------------
  always_comb begin
    for (int quad = 0; quad < 4; quad++) begin
      quad_sum[quad] = {1'b0, pair_sum_q[2*quad]} + {1'b0, pair_sum_q[2*quad+1]};
    end
    for (int octet = 0; octet < 2; octet++) begin
      octet_sum[octet] = {1'b0, quad_sum[2*octet]} + {1'b0, quad_sum[2*octet+1]};
    end
    row_sum = {1'b0, octet_sum[0]} + {1'b0, octet_sum[1]};
  end

  always_ff @(posedge s5_clk) begin
    row_sum_q <= row_sum;
  end

  // --------------------------------------------------------------------------
  // S6: accumulate
  // --------------------------------------------------------------------------
  // Sixteen rows of at most 4,080 stay below 65,536, so the sum never wraps.
  always_ff @(posedge s6_clk) begin
    if (!rst_n) begin
      acc <= '0;
    end else if (s6_clear) begin
      acc <= {4'b0, row_sum_q};
    end else begin
      acc <= acc + {4'b0, row_sum_q};
    end
  end

endmodule
