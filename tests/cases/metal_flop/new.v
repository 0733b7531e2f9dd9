// ============================================================================
// new.v : small top with one more register
// ============================================================================
module small_top (clk, rst_n, scan_en, scan_in, scan_out, a, b, y);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  output y;
  wire q0;
  wire q1;
  wire q2;
  wire qr;
  wire n2;
  wire nr;
  sky130_fd_sc_hd__dfrtp_1 f0 (.D(a), .Q(q0), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 f1 (.D(b), .Q(q1), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 f2 (.D(n2), .Q(q2), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 pair_q (.D(nr), .Q(qr), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__xor2_1 g2 (.A(q0), .B(q1), .X(n2));
  sky130_fd_sc_hd__and2_1 gr (.A(q0), .B(b), .X(nr));
  sky130_fd_sc_hd__and2_1 gy (.A(q2), .B(qr), .X(y));
  sky130_fd_sc_hd__conb_1 scan_tie (.LO(scan_out));
endmodule
