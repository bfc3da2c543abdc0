VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdaf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 20000 ) ;
COMPONENTS 2 ;
    - launch sky130_fd_sc_hd__dfxtp_1 + PLACED ( 5520 5440 ) N ;
    - capture sky130_fd_sc_hd__dfxtp_1 + PLACED ( 16560 5440 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
      + LAYER met2 ( -140 -140 ) ( 140 140 ) + PLACED ( 15000 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
