VERSION 5.8 ;
MACRO hpm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 50 ;
END hpm_slice
END LIBRARY
