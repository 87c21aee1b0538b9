VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO are_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 272.214 BY 102.600 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 272.114 51.280 272.214 51.312 ;
    END
  END clk
  PIN out_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 272.114 0.500 272.214 0.524 ;
    END
  END out_valid
END are_slice

END LIBRARY
