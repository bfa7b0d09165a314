VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cabac_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 174.528 BY 112.86 ;
END cabac_engine

END LIBRARY
