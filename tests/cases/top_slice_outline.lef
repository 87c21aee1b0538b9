VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO are_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 272.214 BY 102.600 ;
END are_slice

END LIBRARY
