VERSION 5.8 ;
MACRO vqc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100.000 BY 50.000 ;
END vqc_slice
END LIBRARY
