// ============================================================================
// me_tracker.sv : lowest lane cost and best vector
// ============================================================================

module me_tracker
  import me_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                run,
  input  logic [16*LANES-1:0] lane_acc,
  input  logic                s6_valid,
  input  logic                s6_commit,
  input  logic [4:0]          s6_dy,
  input  logic [4:0]          s6_offset,
  input  logic                best_take,
  output logic [31:0]         best_word,
  output logic                busy
);

  localparam int LANE_BITS = $clog2(LANES);
  localparam int LEVELS    = $clog2(LANES);
  localparam int SLOTS     = 2 ** LEVELS;

  // Widest dx, from offset 31 in the last lane, with its sign
  localparam int DX_BITS   = $clog2(23 + LANES) + 1;

  // Commit stage, cycle 7
  logic                 commit_valid;
  logic [4:0]           commit_dy;
  logic [4:0]           commit_offset;

  // Minimum stage, cycle 8
  logic                 min_valid;
  logic [15:0]          min_cost;
  logic [LANE_BITS-1:0] min_lane;
  logic [4:0]           min_dy;
  logic [4:0]           min_offset;

  // Best candidate
  logic [15:0]          best_cost;
  logic [DX_BITS-1:0]   best_dx;
  logic [4:0]           best_dy;

  logic [15:0]          node_cost [LEVELS+1][SLOTS];
  logic [LANE_BITS-1:0] node_lane [LEVELS+1][SLOTS];
  logic [DX_BITS-1:0]   candidate_dx;
  logic                 better;

  assign busy      = commit_valid | min_valid;
  assign best_word = {best_cost, {3{best_dy[4]}}, best_dy, {(8-DX_BITS){best_dx[DX_BITS-1]}}, best_dx};

  // --------------------------------------------------------------------------
  // Commit capture, end of cycle 6
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_valid <= 1'b0;
    end else begin
      commit_valid <= run & s6_valid & s6_commit;
    end
  end

  logic commit_clk;

  me_clock_gate u_commit_gate (
    .clk     (clk),
    .enable  (s6_valid & s6_commit),
    .scan_en (scan_en),
    .gclk    (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    commit_dy     <= s6_dy;
    commit_offset <= s6_offset;
  end

  // --------------------------------------------------------------------------
  // Lowest lane cost, cycle 7
  // --------------------------------------------------------------------------
  // A pair keeps its left node unless the right one is strictly lower. The
  // left node always holds the lower lanes, so the lowest lane wins a tie.
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      node_cost[0][slot] = '0;
      node_lane[0][slot] = '0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      node_cost[0][lane] = lane_acc[16*lane +: 16];
      node_lane[0][lane] = LANE_BITS'(lane);
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        node_cost[level+1][slot] = '0;
        node_lane[level+1][slot] = '0;
      end
      for (int slot = 0; slot < ((LANES + 2 ** (level + 1) - 1) >> (level + 1)); slot++) begin
        if (2 * slot + 1 < ((LANES + 2 ** level - 1) >> level)) begin
          if (node_cost[level][2*slot+1] < node_cost[level][2*slot]) begin
            node_cost[level+1][slot] = node_cost[level][2*slot+1];
            node_lane[level+1][slot] = node_lane[level][2*slot+1];
          end else begin
            node_cost[level+1][slot] = node_cost[level][2*slot];
            node_lane[level+1][slot] = node_lane[level][2*slot];
          end
        end else begin
          node_cost[level+1][slot] = node_cost[level][2*slot];
          node_lane[level+1][slot] = node_lane[level][2*slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      min_valid <= 1'b0;
    end else begin
      min_valid <= run & commit_valid;
    end
  end

  logic min_clk;

  me_clock_gate u_min_gate (
    .clk     (clk),
    .enable  (commit_valid),
    .scan_en (scan_en),
    .gclk    (min_clk)
  );

  always_ff @(posedge min_clk) begin
    min_cost   <= node_cost[LEVELS][0];
    min_lane   <= node_lane[LEVELS][0];
    min_dy     <= commit_dy;
    min_offset <= commit_offset;
  end

  // --------------------------------------------------------------------------
  // Best cost and vector, cycle 8
  // --------------------------------------------------------------------------
  assign candidate_dx = DX_BITS'(min_offset) + DX_BITS'(min_lane) - DX_BITS'(8);
  assign better       = min_valid & (min_cost < best_cost);

  logic best_clear;
  logic best_clk;

  assign best_clear = !run || best_take;

  // The reset goes through the data inputs, so the gate opens for it
  me_clock_gate u_best_gate (
    .clk     (clk),
    .enable  (best_clear || better || !rst_n),
    .scan_en (scan_en),
    .gclk    (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (!rst_n) begin
      best_cost <= COST_NONE;
      best_dx   <= '0;
      best_dy   <= '0;
    end else if (best_clear) begin
      best_cost <= COST_NONE;
      best_dx   <= '0;
      best_dy   <= '0;
    end else begin
      best_cost <= min_cost;
      best_dx   <= candidate_dx;
      best_dy   <= min_dy;
    end
  end

endmodule
