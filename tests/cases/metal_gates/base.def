VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gate_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 11 ;
    - g1 sky130_fd_sc_hd__nand2_1 + PLACED ( 100000 100000 ) N ;
    - g2 sky130_fd_sc_hd__inv_1 + PLACED ( 110000 100000 ) N ;
    - spare_0_tie sky130_fd_sc_hd__conb_1 + FIXED ( 130000 120000 ) N ;
    - spare_0_inv_0 sky130_fd_sc_hd__inv_2 + FIXED ( 134600 120000 ) N ;
    - spare_0_nand2_0 sky130_fd_sc_hd__nand2_2 + FIXED ( 139200 120000 ) N ;
    - spare_0_nor2_0 sky130_fd_sc_hd__nor2_2 + FIXED ( 143800 120000 ) N ;
    - spare_0_aoi21_0 sky130_fd_sc_hd__a21oi_2 + FIXED ( 130000 122720 ) N ;
    - spare_0_oai21_0 sky130_fd_sc_hd__o21ai_2 + FIXED ( 134600 122720 ) N ;
    - spare_0_mux2_0 sky130_fd_sc_hd__mux2_2 + FIXED ( 139200 122720 ) N ;
    - spare_0_xor2_0 sky130_fd_sc_hd__xor2_2 + FIXED ( 143800 122720 ) N ;
    - spare_0_buf_0 sky130_fd_sc_hd__buf_4 + FIXED ( 130000 125440 ) N ;
END COMPONENTS
PINS 4 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 90000 ) N ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 100000 ) N ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL
      + PLACED ( 0 110000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PLACED ( 200000 100000 ) N ;
END PINS
END DESIGN
