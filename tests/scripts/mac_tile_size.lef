VERSION 5.8 ;
MACRO mac_tile
  CLASS BLOCK ;
  SIZE 77.76 BY 77.76 ;
END mac_tile
END LIBRARY
