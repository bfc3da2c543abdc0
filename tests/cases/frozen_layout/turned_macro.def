VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pdaf_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3156060 927520 ) ;
ROW ROW_0 unithd 10120 10880 N DO 6839 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 6839 BY 1 STEP 460 0 ;
VIAS 2 ;
    - via4_5_1600_480_1_4_400_400 + VIARULE M3M4_PR + CUTSIZE 200 200  + LAYERS met3 via3 met4  + CUTSPACING 200 200  + ENCLOSURE 90 60 100 65  + ROWCOL 1 4  ;
    - via5_6_1600_1600_1_1_1600_1600 + VIARULE M4M5_PR + CUTSIZE 800 800  + LAYERS met4 via4 met5  + CUTSPACING 800 800  + ENCLOSURE 400 190 310 400  ;
END VIAS
COMPONENTS 5 ;
    - u_line_buffer.u_ram_0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10120 500100 ) FE ;
    - u_table.u_ram_0.u_macro sky130_sram_1kbyte_1rw1r_8x1024_8 + FIXED ( 2195340 10880 ) S ;
    - u_correlator.u_minimum.valid_reg sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 10880 ) N ;
    - u_correlator.u_minimum.compare_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 1510120 10880 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + SOURCE DIST + FIXED ( 1440000 10880 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -2000 ) ( 140 2000 )
        + PLACED ( 1800000 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VGND ( PIN VGND ) ( * VGND ) ( * VNB ) ( * vssd1 ) + USE GROUND
      + ROUTED met4 0 + SHAPE STRIPE ( 1500000 432480 ) via5_6_1600_1600_1_1_1600_1600
      NEW met5 1600 + SHAPE STRIPE ( 10120 432480 ) ( 3145940 432480 )
      NEW met4 1600 + SHAPE STRIPE ( 1500000 10880 ) ( 1500000 916640 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 1436580 10880 ) ( 2190000 10880 )
      NEW met3 0 + SHAPE STRIPE ( 1500000 10880 ) via4_5_1600_480_1_4_400_400 ;
    - VPWR ( PIN VPWR ) ( * VPWR ) ( * VPB ) ( * vccd1 ) + USE POWER
      + ROUTED met4 0 + SHAPE STRIPE ( 1520000 459680 ) via5_6_1600_1600_1_1_1600_1600
      NEW met5 1600 + SHAPE STRIPE ( 10120 459680 ) ( 3145940 459680 )
      NEW met4 1600 + SHAPE STRIPE ( 1520000 10880 ) ( 1520000 916640 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 1436580 13600 ) ( 2190000 13600 )
      NEW met3 0 + SHAPE STRIPE ( 1520000 13600 ) via4_5_1600_480_1_4_400_400 ;
END SPECIALNETS
NETS 1 ;
    - clk_core ( PIN clk_core ) ( u_correlator.u_minimum.valid_reg CLK ) + USE CLOCK
      + ROUTED met2 ( 1800000 2000 ) ( 1800000 12070 ) M1M2_PR
      NEW met1 ( 1800000 12070 ) ( 1501150 12070 )
      NEW li1 ( 1501150 12070 ) L1M1_PR ;
END NETS
END DESIGN
