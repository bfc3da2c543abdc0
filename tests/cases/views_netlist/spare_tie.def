VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20240 10880 ) ;
COMPONENTS 9 ;
    - ANTENNA_1 sky130_fd_sc_hd__diode_2 + PLACED ( 5520 2720 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_3 + PLACED ( 12880 2720 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_1 + PLACED ( 6440 2720 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__fill_8 + PLACED ( 6900 2720 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 460 2720 ) N ;
    - data_reg\[0\] sky130_fd_sc_hd__dfxtp_1 + PLACED ( 920 5440 ) FS ;
    - spare_tie sky130_fd_sc_hd__conb_1 + PLACED ( 11500 2720 ) N ;
    - tie_1 sky130_fd_sc_hd__conb_1 + PLACED ( 10580 2720 ) N ;
    - u_buffer sky130_fd_sc_hd__buf_1 + PLACED ( 920 2720 ) N ;
END COMPONENTS
PINS 6 ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL ;
    - low + NET low + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) ( * VGND ) ( * VNB ) + USE GROUND ;
    - VPWR ( PIN VPWR ) ( * VPWR ) ( * VPB ) + USE POWER ;
END SPECIALNETS
NETS 5 ;
    - clock ( PIN clock ) ( data_reg\[0\] CLK ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( u_buffer A ) ( ANTENNA_1 DIODE ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( data_reg\[0\] Q ) + USE SIGNAL ;
    - low ( PIN low ) ( tie_1 LO ) + USE SIGNAL ;
    - stage ( u_buffer X ) ( data_reg\[0\] D ) + USE SIGNAL ;
END NETS
END DESIGN
