# ============================================================================
# base.def : hand-written placement of the best-cost gate base
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN best_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 20 ;
    - clk_buffer sky130_fd_sc_hd__clkbuf_4 + PLACED ( 40000 40000 ) N ;
    - u_tracker.load_or sky130_fd_sc_hd__or2_1 + PLACED ( 100000 100000 ) N ;
    - u_tracker.u_best_gate.u_cell sky130_fd_sc_hd__sdlclkp_1 + PLACED ( 110000 100000 ) N ;
    - u_tracker.freeze_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 110000 130000 ) N ;
    - u_tracker.best_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 130000 100000 ) N ;
    - frozen_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 150000 130000 ) N ;
    - scan_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 150000 90000 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 120000 110000 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 124600 110000 ) N ;
    - spare_0_inv_1 sky130_fd_sc_hd__inv_2 + FIXED ( 129200 110000 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 133800 110000 ) N ;
    - spare_0_nand2_1 sky130_fd_sc_hd__nand2_2 + FIXED ( 120000 112720 ) N ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 124600 112720 ) N ;
    - spare_0_nor2_1 sky130_fd_sc_hd__nor2_2 + FIXED ( 129200 112720 ) N ;
    - spare_0_aoi21_0 sky130_fd_sc_hd__a21oi_2 + FIXED ( 133800 112720 ) N ;
    - spare_0_oai21_0 sky130_fd_sc_hd__o21ai_2 + FIXED ( 120000 115440 ) N ;
    - spare_0_mux2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 124600 115440 ) N ;
    - spare_0_xor2_0 sky130_fd_sc_hd__xor2_2 + FIXED ( 129200 115440 ) N ;
    - spare_0_buf_0 sky130_fd_sc_hd__buf_4 + FIXED ( 133800 115440 ) N ;
    - spare_0_dff_0 sky130_fd_sc_hd__sdfrtp_2 + FIXED ( 120000 118160 ) N ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 40000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 50000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 60000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 70000 ) N ;
    - best_clear + NET best_clear + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 100000 ) N ;
    - better + NET better + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 110000 ) N ;
    - freeze + NET freeze + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 130000 ) N ;
    - cost + NET cost + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 140000 ) N ;
    - scan_out + NET scan_out + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 90000 ) N ;
    - best + NET best + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 100000 ) N ;
    - frozen + NET frozen + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 130000 ) N ;
END PINS
END DESIGN
