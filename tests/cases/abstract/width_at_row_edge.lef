# Good case: an M6 stripe marked 0.033 um wide, which is not wider than the 0.033 um row of the spacing table
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small
  FOREIGN small 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 1.024 BY 1.024 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 0.1 0 0.3 1.024 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 0.6 0 0.8 1.024 ;
    END
  END VSS
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 0.492 0.1 0.516 ;
    END
  END data_in
  OBS
    LAYER M1 ;
      RECT 0 0 1.024 1.024 ;
    LAYER M2 ;
      RECT 0 0 1.024 1.024 ;
    LAYER M3 ;
      RECT 0 0 1.024 1.024 ;
    LAYER M4 ;
      RECT 0 0 1.024 1.024 ;
    LAYER M5 ;
      RECT 0 0 1.024 1.024 ;
    LAYER M6 DESIGNRULEWIDTH 0.032 ;
      RECT 0 0.064 1.024 0.224 ;
      RECT 0 0.576 1.024 0.736 ;
      RECT 0 0.832 1.024 1.024 ;
    LAYER M6 DESIGNRULEWIDTH 0.033 ;
      RECT 0 0.32 1.024 0.48 ;
    LAYER M7 DESIGNRULEWIDTH 0.032 ;
      RECT 0.064 0 0.224 1.024 ;
      RECT 0.32 0 0.48 1.024 ;
      RECT 0.576 0 0.736 1.024 ;
      RECT 0.832 0 1.024 1.024 ;
    LAYER M8 ;
      RECT 0 0 1.024 1.024 ;
  END
END small

END LIBRARY
