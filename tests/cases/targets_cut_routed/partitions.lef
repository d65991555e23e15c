VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO sbt_engine
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 73.872 BY 139.86 ;
END sbt_engine
MACRO sbt_merge
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 241.488 BY 39.15 ;
END sbt_merge
END LIBRARY
