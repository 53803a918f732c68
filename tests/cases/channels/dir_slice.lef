VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dir_slice
  FOREIGN dir_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
END dir_slice

END LIBRARY
