// ============================================================================
// rclk_phase_monitor.sv : phase of rclk edges within the clk period
// ============================================================================

`timescale 1ns/1ps

module rclk_phase_monitor #(
  parameter int BINS = 10
) (
  input logic clk,
  input logic rclk
);

  // Relative limit of a measured period against the requested one
  localparam real PERIOD_LIMIT = 0.001;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  real         rclk_requested_ns;
  real         clk_requested_ns;
  bit          rclk_requested;
  bit          clk_requested;

  longint      clk_rise_ps;
  longint      clk_period_ps;
  longint      clk_period_min_ps;
  longint      clk_period_max_ps;
  int unsigned clk_rises;

  longint      rclk_rise_ps;
  longint      rclk_period_min_ps;
  longint      rclk_period_max_ps;
  int unsigned rclk_rises;
  int unsigned rclk_periods;
  int unsigned rclk_period_errors;

  int unsigned phase_edges;
  int unsigned bin_count [BINS];

  // Times are kept in whole picoseconds so that bin edges are exact. One
  // simulator takes $realtime inside an expression as whole units, so it
  // is read into a variable first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit within_limit(longint measured_ps, real requested_ns);
    real requested_ps;
    requested_ps = requested_ns * 1000.0;
    return (measured_ps >= requested_ps * (1.0 - PERIOD_LIMIT))
        && (measured_ps <= requested_ps * (1.0 + PERIOD_LIMIT));
  endfunction

  initial begin
    rclk_requested     = $value$plusargs("rclk_period_ns=%f", rclk_requested_ns);
    clk_requested      = $value$plusargs("period_ns=%f", clk_requested_ns);
    clk_rise_ps        = 0;
    clk_period_ps      = 0;
    clk_period_min_ps  = 0;
    clk_period_max_ps  = 0;
    clk_rises          = 0;
    rclk_rise_ps       = 0;
    rclk_period_min_ps = 0;
    rclk_period_max_ps = 0;
    rclk_rises         = 0;
    rclk_periods       = 0;
    rclk_period_errors = 0;
    phase_edges        = 0;
    foreach (bin_count[bin]) begin
      bin_count[bin] = 0;
    end
  end

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------
  always @(posedge clk) begin
    longint now;
    now = now_ps();
    if (clk_rises > 0) begin
      clk_period_ps = now - clk_rise_ps;
      if (clk_rises == 1 || clk_period_ps < clk_period_min_ps) clk_period_min_ps = clk_period_ps;
      if (clk_rises == 1 || clk_period_ps > clk_period_max_ps) clk_period_max_ps = clk_period_ps;
    end
    clk_rise_ps = now;
    clk_rises++;
  end

  // --------------------------------------------------------------------------
  // Register port clock
  // --------------------------------------------------------------------------
  // An rclk edge in the time step of a clk edge may run before or after the
  // clk block, and sees a phase of one full period or of zero. The modulo
  // puts both in bin 0.
  always @(posedge rclk) begin
    longint now;
    longint period;
    longint phase;
    int     bin;
    now = now_ps();

    // Period against the requested one
    if (rclk_rises > 0) begin
      period = now - rclk_rise_ps;
      if (rclk_periods == 0 || period < rclk_period_min_ps) rclk_period_min_ps = period;
      if (rclk_periods == 0 || period > rclk_period_max_ps) rclk_period_max_ps = period;
      rclk_periods++;
      if (rclk_requested && !within_limit(period, rclk_requested_ns)) begin
        rclk_period_errors++;
      end
    end
    rclk_rise_ps = now;
    rclk_rises++;

    // Phase bin
    if (clk_period_ps > 0) begin
      phase = (now - clk_rise_ps) % clk_period_ps;
      bin   = int'(phase * BINS / clk_period_ps);
      bin_count[bin]++;
      phase_edges++;
    end
  end

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------
  final begin
    string counts;
    string missed;
    int    visited;
    bit    failed;

    counts  = "";
    missed  = "";
    visited = 0;
    foreach (bin_count[bin]) begin
      counts = {counts, $sformatf(" %0d", bin_count[bin])};
      if (bin_count[bin] > 0) begin
        visited++;
      end else begin
        missed = {missed, $sformatf(" %0d", bin)};
      end
    end

    $display("rclk phase: clk period %0.3f to %0.3f ns over %0d rises",
             clk_period_min_ps / 1000.0, clk_period_max_ps / 1000.0, clk_rises);
    $display("rclk phase: rclk period %0.3f to %0.3f ns over %0d periods, requested %0.3f ns",
             rclk_period_min_ps / 1000.0, rclk_period_max_ps / 1000.0, rclk_periods, rclk_requested_ns);
    $display("rclk phase: bins of %0.3f ns:%s", clk_period_ps / 1000.0 / BINS, counts);

    // Every failed check is printed, then one verdict
    failed = 1'b0;
    if (!rclk_requested) begin
      $display("rclk phase: no +rclk_period_ns given, period not checked");
      failed = 1'b1;
    end
    if (rclk_periods < 2) begin
      $display("rclk phase: %0d rclk periods seen, too few to judge", rclk_periods);
      failed = 1'b1;
    end
    if (rclk_period_errors > 0) begin
      $display("rclk phase: %0d of %0d rclk periods off the requested %0.3f ns by more than %0.1f%%",
               rclk_period_errors, rclk_periods, rclk_requested_ns, PERIOD_LIMIT * 100.0);
      failed = 1'b1;
    end
    if (clk_requested && clk_rises > 1
        && (!within_limit(clk_period_min_ps, clk_requested_ns)
            || !within_limit(clk_period_max_ps, clk_requested_ns))) begin
      $display("rclk phase: clk period off the requested %0.3f ns by more than %0.1f%%",
               clk_requested_ns, PERIOD_LIMIT * 100.0);
      failed = 1'b1;
    end
    if (visited < BINS) begin
      $display("rclk phase: bins%s not visited by %0d rclk edges", missed, phase_edges);
      failed = 1'b1;
    end

    if (failed) begin
      $error("rclk phase: FAIL, %0d of %0d bins visited, %0d of %0d periods off",
             visited, BINS, rclk_period_errors, rclk_periods);
    end else begin
      $display("rclk phase: PASS, %0d edges in all %0d bins, %0d periods within %0.1f%% of %0.3f ns",
               phase_edges, BINS, rclk_periods, PERIOD_LIMIT * 100.0, rclk_requested_ns);
    end
  end

endmodule

// The bench's own clocks, seen from inside it
bind innsbruck_me_tb rclk_phase_monitor rclk_phase (.clk(clk), .rclk(rclk));
