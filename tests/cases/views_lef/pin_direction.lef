VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO pdaf_top
  FOREIGN pdaf_top 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 40 ;
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  10 30 110 31.6 ;
    END
  END VPWR
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.990000 LAYER met2 ;
    ANTENNAMAXAREACAR 2.368485 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  60.11 0 60.39 1 ;
    END
  END clk_core
  PIN link_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.196500 LAYER met2 ;
    ANTENNAMAXAREACAR 52.873792 LAYER met2 ;
    PORT
      LAYER met2 ;
        RECT  40.25 39 40.53 40 ;
    END
  END link_data[0]
  PIN res_valid
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  80.27 0 80.55 1 ;
    END
  END res_valid
  OBS
    LAYER met1 ;
     RECT  10 10 110 30 ;
    LAYER met3 ;
     RECT  10 10 110 30 ;
  END
END pdaf_top

END LIBRARY
