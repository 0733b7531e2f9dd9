// ============================================================================
// base.v : small gate-only base with one spare cluster
// ============================================================================
module gate_top (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  sky130_fd_sc_hd__nand2_1 g1 (.A(a), .B(b), .Y(n1));
  sky130_fd_sc_hd__inv_1 g2 (.A(n1), .Y(y));
  sky130_fd_sc_hd__conb_1 spare_0_tie (.HI(spare_0_hi), .LO(spare_0_lo));
  sky130_fd_sc_hd__inv_2 spare_0_inv_0 (.A(spare_0_lo));
  sky130_fd_sc_hd__nand2_2 spare_0_nand2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__nor2_2 spare_0_nor2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__a21oi_2 spare_0_aoi21_0 (.A1(spare_0_lo), .A2(spare_0_lo), .B1(spare_0_lo));
  sky130_fd_sc_hd__o21ai_2 spare_0_oai21_0 (.A1(spare_0_lo), .A2(spare_0_lo), .B1(spare_0_lo));
  sky130_fd_sc_hd__mux2_2 spare_0_mux2_0 (.A0(spare_0_lo), .A1(spare_0_lo), .S(spare_0_lo));
  sky130_fd_sc_hd__xor2_2 spare_0_xor2_0 (.A(spare_0_lo), .B(spare_0_lo));
  sky130_fd_sc_hd__buf_4 spare_0_buf_0 (.A(spare_0_lo));
endmodule
