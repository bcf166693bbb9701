# xchg_in[0] has a misspelt RECT, which the reader must not pass over
VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO xru_top
  CLASS BLOCK ;
  SIZE 650 BY 250 ;
  PIN xchg_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECR  649.916 18.552 650 18.576 ;
    END
  END xchg_in[0]
END xru_top
END LIBRARY
