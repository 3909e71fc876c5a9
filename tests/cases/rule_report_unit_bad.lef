# Unit abstract with shapes on reserved M7 tracks, for the rule report's tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sxu_top
  FOREIGN sxu_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 1.088 9.930 1.120 10.000 ;
        RECT 2.688 9.930 2.720 10.000 ;
    END
  END core_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT 15.040 9.930 15.072 10.000 ;
    END
  END ring_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 4.900 20 5.100 ;
      LAYER M9 ;
        RECT 9.000 0 9.200 10 ;
      VIA 0.208 5.000 VIA78 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0 5.900 20 6.100 ;
      LAYER M9 ;
        RECT 11.000 0 11.200 10 ;
      VIA 0.272 6.000 VIA78 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0 0 20 10 ;
    LAYER M5 ;
      RECT 0 0 20 10 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
    LAYER M7 ;
      RECT 0.064 0 0.160 10 ;
      RECT 0.160 0 0.256 10 ;
      RECT 0.256 0 0.352 10 ;
      RECT 0.448 0 0.544 10 ;
      RECT 14.848 0 14.944 10 ;
  END
END sxu_top

END LIBRARY
