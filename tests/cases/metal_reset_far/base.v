// ============================================================================
// base.v : hand-written base, near cluster without two-input gates
// ============================================================================
module reset_top (clk, rst_n, scan_en, scan_in, scan_out, a, b);
  input clk;
  input rst_n;
  input scan_en;
  input scan_in;
  output scan_out;
  input a;
  input b;
  wire clk_leaf;
  wire gated_clock;
  wire q0;
  wire q1;
  wire q2;
  wire enable;
  wire n2;
  sky130_fd_sc_hd__clkbuf_4 clk_buffer (.A(clk), .X(clk_leaf));
  sky130_fd_sc_hd__sdfrtp_1 f0 (.D(a), .Q(q0), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .CLK(clk_leaf));
  sky130_fd_sc_hd__sdfrtp_1 f1 (.D(b), .Q(q1), .RESET_B(rst_n), .SCD(q0), .SCE(scan_en), .CLK(clk_leaf));
  sky130_fd_sc_hd__and2_1 ge (.A(q0), .B(q1), .X(enable));
  sky130_fd_sc_hd__sdlclkp_1 u_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_leaf), .GCLK(gated_clock));
  sky130_fd_sc_hd__xor2_1 g2 (.A(q0), .B(q2), .X(n2));
  sky130_fd_sc_hd__sdfrtp_1 f2 (.D(n2), .Q(q2), .RESET_B(rst_n), .SCD(q1), .SCE(scan_en), .CLK(gated_clock));
  sky130_fd_sc_hd__buf_1 scan_buffer (.A(q2), .X(scan_out));
  sky130_fd_sc_hd__conb_1 spare_0_tie (.HI(spare_0_hi), .LO(spare_0_lo));
  sky130_fd_sc_hd__inv_2 spare_0_inv_0 (.A(spare_0_lo));
  sky130_fd_sc_hd__buf_4 spare_0_buf_0 (.A(spare_0_lo));
  sky130_fd_sc_hd__sdfrtp_2 spare_0_dff_0 (.D(spare_0_lo), .RESET_B(spare_0_hi), .SCD(spare_0_lo), .SCE(spare_0_lo), .CLK(clk_leaf));
  sky130_fd_sc_hd__conb_1 spare_1_tie (.HI(spare_1_hi), .LO(spare_1_lo));
  sky130_fd_sc_hd__inv_2 spare_1_inv_0 (.A(spare_1_lo));
  sky130_fd_sc_hd__inv_2 spare_1_inv_1 (.A(spare_1_lo));
  sky130_fd_sc_hd__nand2_2 spare_1_nand2_0 (.A(spare_1_lo), .B(spare_1_lo));
  sky130_fd_sc_hd__nand2_2 spare_1_nand2_1 (.A(spare_1_lo), .B(spare_1_lo));
  sky130_fd_sc_hd__nor2_2 spare_1_nor2_0 (.A(spare_1_lo), .B(spare_1_lo));
  sky130_fd_sc_hd__nor2_2 spare_1_nor2_1 (.A(spare_1_lo), .B(spare_1_lo));
  sky130_fd_sc_hd__a21oi_2 spare_1_aoi21_0 (.A1(spare_1_lo), .A2(spare_1_lo), .B1(spare_1_lo));
  sky130_fd_sc_hd__o21ai_2 spare_1_oai21_0 (.A1(spare_1_lo), .A2(spare_1_lo), .B1(spare_1_lo));
  sky130_fd_sc_hd__mux2_2 spare_1_mux2_0 (.A0(spare_1_lo), .A1(spare_1_lo), .S(spare_1_lo));
  sky130_fd_sc_hd__xor2_2 spare_1_xor2_0 (.A(spare_1_lo), .B(spare_1_lo));
  sky130_fd_sc_hd__buf_4 spare_1_buf_0 (.A(spare_1_lo));
  sky130_fd_sc_hd__sdfrtp_2 spare_1_dff_0 (.D(spare_1_lo), .RESET_B(spare_1_hi), .SCD(spare_1_lo), .SCE(spare_1_lo), .CLK(clk_leaf));
endmodule
