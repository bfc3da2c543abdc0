VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sky130_sram_2kbyte_1rw1r_32x512_8
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 683.1 BY 416.54 ;
END sky130_sram_2kbyte_1rw1r_32x512_8

MACRO sky130_sram_1kbyte_1rw1r_8x1024_8
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 455.3 BY 446.46 ;
END sky130_sram_1kbyte_1rw1r_8x1024_8

MACRO sky130_fd_sc_hd__sdfxtp_1
  CLASS CORE ;
  SIZE 9.66 BY 2.72 ;
END sky130_fd_sc_hd__sdfxtp_1

MACRO sky130_fd_sc_hd__nand2_1
  CLASS CORE ;
  SIZE 1.38 BY 2.72 ;
END sky130_fd_sc_hd__nand2_1

MACRO sky130_fd_sc_hd__tapvpwrvgnd_1
  CLASS CORE WELLTAP ;
  SIZE 0.46 BY 2.72 ;
END sky130_fd_sc_hd__tapvpwrvgnd_1

END LIBRARY
