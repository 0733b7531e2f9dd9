// ============================================================================
// new.v : hand-written change, the best cost holds while frozen
// ============================================================================
module best_top (clk, rst_n, scan_en, scan_in, scan_out, best_clear, better, freeze, cost, best, frozen);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input best_clear;
  input better;
  input freeze;
  input cost;
  output best;
  output frozen;
  wire \u_tracker.best_any ;
  wire \u_tracker.best_load ;
  wire \u_tracker.best_clock ;
  sky130_fd_sc_hd__or2_1 \u_tracker.load_or  (.A(best_clear), .B(better), .X(\u_tracker.best_any ));
  sky130_fd_sc_hd__and2b_1 \u_tracker.load_hold  (.A_N(frozen), .B(\u_tracker.best_any ), .X(\u_tracker.best_load ));
  sky130_fd_sc_hd__sdlclkp_1 \u_tracker.u_best_gate.u_cell  (.GATE(\u_tracker.best_load ), .SCE(scan_en), .CLK(clk), .GCLK(\u_tracker.best_clock ));
  sky130_fd_sc_hd__dfrtp_1 \u_tracker.freeze_q  (.D(freeze), .Q(frozen), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 \u_tracker.best_q  (.D(cost), .Q(best), .RESET_B(rst_n), .CLK(\u_tracker.best_clock ));
  sky130_fd_sc_hd__conb_1 scan_tie (.LO(scan_out));
endmodule
