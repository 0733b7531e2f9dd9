# ============================================================================
# base.def : hand-written placement, near cluster without two-input gates
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reset_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1200000 1200000 ) ;
COMPONENTS 25 ;
    - clk_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 40000 40000 ) N ;
    - f0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 20000 60000 ) N ;
    - f1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 60000 60000 ) N ;
    - ge sky130_fd_sc_hd__and2_1 + PLACED ( 80000 80000 ) N ;
    - u_gate sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 100000 80000 ) N ;
    - g2 sky130_fd_sc_hd__xor2_1 + PLACED ( 110000 60000 ) N ;
    - f2 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 120000 60000 ) N ;
    - scan_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 130000 40000 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 70000 100000 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 74600 100000 ) N ;
    - spare_0_buf_0 sky130_fd_sc_hd__buf_4 + FIXED ( 83800 105440 ) N ;
    - spare_0_dff_0 sky130_fd_sc_hd__sdfrtp_2 + FIXED ( 70000 108160 ) N ;
    - spare_1_tie sky130_fd_sc_hd__conb_1 + FIXED ( 900000 900000 ) N ;
    - spare_1_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 904600 900000 ) N ;
    - spare_1_inv_1 sky130_fd_sc_hd__inv_2 + FIXED ( 909200 900000 ) N ;
    - spare_1_nand2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 913800 900000 ) N ;
    - spare_1_nand2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 900000 902720 ) N ;
    - spare_1_nor2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 904600 902720 ) N ;
    - spare_1_nor2_1 sky130_fd_sc_hd__nor2_2 + FIXED ( 909200 902720 ) N ;
    - spare_1_aoi21_0 sky130_fd_sc_hd__a21oi_2 + FIXED ( 913800 902720 ) N ;
    - spare_1_oai21_0 sky130_fd_sc_hd__o21ai_2 + FIXED ( 900000 905440 ) N ;
    - spare_1_mux2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 904600 905440 ) N ;
    - spare_1_xor2_0 sky130_fd_sc_hd__xor2_2 + FIXED ( 909200 905440 ) N ;
    - spare_1_buf_0 sky130_fd_sc_hd__buf_4 + FIXED ( 913800 905440 ) N ;
    - spare_1_dff_0 sky130_fd_sc_hd__sdfrtp_2 + FIXED ( 900000 908160 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 40000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 60000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 70000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 150000 40000 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 80000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 90000 ) N ;
END PINS
END DESIGN
