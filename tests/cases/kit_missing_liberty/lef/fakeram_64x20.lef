VERSION 5.7 ;
MACRO fakeram_64x20
  CLASS BLOCK ;
  SIZE 5.320 BY 11.200 ;
END fakeram_64x20
END LIBRARY
