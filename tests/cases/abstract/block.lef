VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO block
  FOREIGN block 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 6 ;
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.084 2.024 ;
    END
  END data_in
  PIN data_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6 0 6.024 0.084 ;
    END
  END data_out[0]
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT  4 0 4.544 1.08 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10 6 ;
    LAYER M2 ;
     RECT  0 0 10 6 ;
    LAYER M3 ;
     RECT  0 0 10 6 ;
    LAYER M4 ;
     RECT  0 0 10 6 ;
    LAYER M5 ;
     RECT  0 0 10 6 ;
    LAYER M6 ;
     RECT  0 0 10 6 ;
    LAYER M7 ;
     RECT  0 0 10 6 ;
  END
END block
END LIBRARY
