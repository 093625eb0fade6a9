VERSION 5.7 ;
MACRO fakeram_64x22
  CLASS BLOCK ;
  SIZE 5.320 BY 11.200 ;
END fakeram_64x22
END LIBRARY
