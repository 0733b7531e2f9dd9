// ============================================================================
// new.v : y1 and y2 take t in place of s, y3 keeps s
// ============================================================================
module split_top (a, b, s, t, y1, y2, y3);
  input a;
  input b;
  input s;
  input t;
  output y1;
  output y2;
  output y3;
  wire m1;
  sky130_fd_sc_hd__inv_1 i1 (.A(s), .Y(m1));
  sky130_fd_sc_hd__nand2_1 g1 (.A(t), .B(a), .Y(y1));
  sky130_fd_sc_hd__a22oi_1 g2 (.A1(t), .A2(b), .B1(t), .B2(a), .Y(y2));
  sky130_fd_sc_hd__nor2_1 g3 (.A(m1), .B(a), .Y(y3));
endmodule
