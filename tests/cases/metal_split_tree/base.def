VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN split_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 15 ;
    - b1 sky130_fd_sc_hd__buf_1 + PLACED ( 20000 90000 ) N ;
    - i1 sky130_fd_sc_hd__inv_1 + PLACED ( 20000 110000 ) N ;
    - i2 sky130_fd_sc_hd__inv_1 + PLACED ( 30000 110000 ) N ;
    - g1 sky130_fd_sc_hd__nand2_1 + PLACED ( 40000 90000 ) N ;
    - g2 sky130_fd_sc_hd__a22oi_1 + PLACED ( 40000 110000 ) N ;
    - g3 sky130_fd_sc_hd__nor2_1 + PLACED ( 40000 120000 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 50000 100000 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 54600 100000 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 59200 100000 ) N ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 63800 100000 ) N ;
    - spare_0_aoi21_0 sky130_fd_sc_hd__a21oi_2 + FIXED ( 50000 102720 ) N ;
    - spare_0_oai21_0 sky130_fd_sc_hd__o21ai_2 + FIXED ( 54600 102720 ) N ;
    - spare_0_mux2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 59200 102720 ) N ;
    - spare_0_xor2_0 sky130_fd_sc_hd__xor2_2 + FIXED ( 63800 102720 ) N ;
    - spare_0_buf_0 sky130_fd_sc_hd__buf_4 + FIXED ( 50000 105440 ) N ;
END COMPONENTS
PINS 7 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 80000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 90000 ) N ;
    - s + NET s + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 100000 ) N ;
    - t + NET t + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 110000 ) N ;
    - y1 + NET y1 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 90000 ) N ;
    - y2 + NET y2 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 110000 ) N ;
    - y3 + NET y3 + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 120000 ) N ;
END PINS
END DESIGN
