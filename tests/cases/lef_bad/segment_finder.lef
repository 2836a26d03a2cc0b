VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO segment_finder
  FOREIGN segment_finder 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 21 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  10.16 18.515 10.3 19 ;
    END
  END clk
  PIN debug_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  14.19 19.515 14.33 20 ;
    END
  END debug_out
  PIN hit_valid[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  2.0 19.7 2.485 20 ;
    END
  END hit_valid[0]
  PIN seg_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  99.515 10.39 100 10.69 ;
    END
  END seg_valid
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  3 12.4 97 15.6 ;
    END
  END VPWR
  OBS
    LAYER li1 ;
     RECT  0 0 100 20 ;
    LAYER met2 ;
     RECT  0 0 100 20 ;
    LAYER met3 ;
     RECT  0 0 90 20 ;
    LAYER met4 ;
     RECT  0 0 100 20 ;
    LAYER met5 ;
     RECT  0 0 100 20 ;
  END
END segment_finder
END LIBRARY
