VERSION 5.8 ;
MACRO rve_engine
  CLASS BLOCK ;
  SIZE 232.146 BY 93.96 ;
END rve_engine
END LIBRARY
