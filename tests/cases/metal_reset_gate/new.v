// ============================================================================
// new.v : hand-written change, a new flop before the gate enable
// ============================================================================
module reset_top (clk, rst_n, scan_en, scan_in, scan_out, a, b);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  wire gated_clock;
  wire q0;
  wire q1;
  wire q1_held;
  wire q2;
  wire enable;
  wire n2;
  sky130_fd_sc_hd__dfrtp_1 f0 (.D(a), .Q(q0), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 f1 (.D(b), .Q(q1), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__dfrtp_1 hold_q (.D(q1), .Q(q1_held), .RESET_B(rst_n), .CLK(clk));
  sky130_fd_sc_hd__and2_1 ge (.A(q0), .B(q1_held), .X(enable));
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.GATE(enable), .SCE(scan_en), .CLK(clk), .GCLK(gated_clock));
  sky130_fd_sc_hd__xor2_1 g2 (.A(q0), .B(q2), .X(n2));
  sky130_fd_sc_hd__dfrtp_1 f2 (.D(n2), .Q(q2), .RESET_B(rst_n), .CLK(gated_clock));
  sky130_fd_sc_hd__conb_1 scan_tie (.LO(scan_out));
endmodule
