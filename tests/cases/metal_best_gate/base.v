// ============================================================================
// base.v : hand-written base, a best-cost gate and one spare cluster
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
  wire clk_leaf;
  wire \u_tracker.best_load ;
  wire \u_tracker.best_clock ;
  wire \u_tracker.frozen ;
  sky130_fd_sc_hd__clkbuf_4 clk_buffer (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__or2_1 \u_tracker.load_or  (.A(best_clear), .B(better), .X(\u_tracker.best_load ));
  sky130_fd_sc_hd__sdlclkp_1 \u_tracker.u_best_gate.u_cell  (.GATE(\u_tracker.best_load ), .SCE(scan_en), .CLK(clk_leaf), .GCLK(\u_tracker.best_clock ));
  sky130_fd_sc_hd__sdfrtp_1 \u_tracker.freeze_q  (.D(freeze), .Q(\u_tracker.frozen ), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .CLK(clk_leaf));
  sky130_fd_sc_hd__sdfrtp_1 \u_tracker.best_q  (.D(cost), .Q(best), .RESET_B(rst_n), .SCD(\u_tracker.frozen ), .SCE(scan_en), .CLK(\u_tracker.best_clock ));
  sky130_fd_sc_hd__buf_1 frozen_buffer (.A(\u_tracker.frozen ), .X(frozen));
  sky130_fd_sc_hd__buf_1 scan_buffer (.A(best), .X(scan_out));
  sky130_fd_sc_hd__conb_1 spare_0_tie (.HI(spare_0_hi), .LO(spare_0_lo));
  sky130_fd_sc_hd__inv_2 spare_0_inv_0 (.A(spare_0_lo));
  sky130_fd_sc_hd__inv_2 spare_0_inv_1 (.A(spare_0_lo));
  sky130_fd_sc_hd__nand2_2 spare_0_nand2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__nand2_2 spare_0_nand2_1 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__nor2_2 spare_0_nor2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__nor2_2 spare_0_nor2_1 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__a21oi_2 spare_0_aoi21_0 (.A1(spare_0_lo), .A2(spare_0_lo), .B1(spare_0_lo));
  sky130_fd_sc_hd__o21ai_2 spare_0_oai21_0 (.A1(spare_0_lo), .A2(spare_0_lo), .B1(spare_0_lo));
  sky130_fd_sc_hd__mux2_2 spare_0_mux2_0 (.A0(spare_0_lo), .A1(spare_0_lo), .S(spare_0_lo));
  sky130_fd_sc_hd__xor2_2 spare_0_xor2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__buf_4 spare_0_buf_0 (.A(spare_0_lo));
  sky130_fd_sc_hd__sdfrtp_2 spare_0_dff_0 (.D(spare_0_lo), .RESET_B(spare_0_hi), .SCD(spare_0_lo), .SCE(spare_0_lo), .CLK(clk_leaf));
endmodule
