// ============================================================================
// base.v : one input split over a buffer and two inverters, spare cluster
// ============================================================================
module split_top (a, b, s, t, y1, y2, y3);
  input a;
  input b;
  input s;
  input t;
  output y1;
  output y2;
  output y3;
  wire n1;
  wire m1;
  wire n2;
  sky130_fd_sc_hd__buf_1 b1 (.A(s), .X(n1));
  sky130_fd_sc_hd__inv_1 i1 (.A(n1), .Y(m1));
  sky130_fd_sc_hd__inv_1 i2 (.A(m1), .Y(n2));
  sky130_fd_sc_hd__nand2_1 g1 (.A(n1), .B(a), .Y(y1));
  sky130_fd_sc_hd__a22oi_1 g2 (.A1(n1), .A2(b), .B1(n2), .B2(a), .Y(y2));
  sky130_fd_sc_hd__nor2_1 g3 (.A(m1), .B(a), .Y(y3));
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
