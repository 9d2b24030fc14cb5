VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lmr_mod
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 136.134 BY 69.66 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 68.000 69.500 68.100 69.660 ;
    END
  END core_clk
END lmr_mod

END LIBRARY
