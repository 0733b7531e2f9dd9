// ============================================================================
// new.v : small top whose output takes a new function
// ============================================================================
module gate_top (a, b, c, y);
  input a;
  input b;
  input c;
  output y;
  wire n1;
  sky130_fd_sc_hd__or2_1 g1 (.A(b), .B(c), .X(n1));
  sky130_fd_sc_hd__xor2_1 g2 (.A(a), .B(n1), .X(y));
endmodule
