# Outline of the slice, enough for the target check to place it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO attnpool_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 113.184 BY 203.58 ;
END attnpool_slice

END LIBRARY
