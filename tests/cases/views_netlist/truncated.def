VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 8 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 5520 2720 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_3 + PLACED ( 12880 2720 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_1 + PLACED ( 6440 2720 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__fill_8 + PLACED ( 6900 2720 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 460 2720 ) N ;
    - data_reg\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 920 5440 ) FS ;
    - tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 10580 2720 ) N ;
    - u_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 920 2720 ) N ;
