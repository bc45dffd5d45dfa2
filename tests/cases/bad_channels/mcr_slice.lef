VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mcr_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 142.000 BY 109.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 54.000 0.100 54.032 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 142.000 109.000 ;
  END
END mcr_slice

END LIBRARY
