VERSION 5.8 ;
MACRO sxu_slice
  CLASS BLOCK ;
  SIZE 20.000 BY 10.000 ;
END sxu_slice
END LIBRARY
