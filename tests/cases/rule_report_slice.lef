# Small slice abstract for the rule report's tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sxu_slice
  FOREIGN sxu_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 6 BY 6 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 2.000 0 2.192 0.16 ;
    END
  END core_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 3.000 0 3.192 0.16 ;
    END
  END ring_clk
  OBS
    LAYER M1 ;
      RECT 0 0.2 6 6 ;
    LAYER M6 ;
      RECT 0 0.2 6 6 ;
  END
END sxu_slice

END LIBRARY
