# clk of drop_first.lef moved down by 1.92 um
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO crypto_engine
  FOREIGN crypto_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 76.742 BY 76.742 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 72.192 0.084 72.216 ;
    END
  END clk
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 69.504 0.084 69.528 ;
    END
  END in_valid
  OBS
    LAYER M1 ;
     RECT  0 1.957 76.742 76.742 ;
    LAYER M5 ;
     RECT  0 1.957 76.742 76.742 ;
  END
END crypto_engine

END LIBRARY
