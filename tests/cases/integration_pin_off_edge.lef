# scan_in[0] stands 5 um inside the west edge, so it lies on no edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xru_top
  CLASS BLOCK ;
  SIZE 650 BY 250 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT  0 125 0.07 125.032 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  5 50.58 5.084 50.604 ;
    END
  END scan_in[0]
END xru_top
END LIBRARY
