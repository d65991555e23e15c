VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345600 214650 ) ;
COMPONENTS 5 ;
    - u_engine0 sbt_engine + FIXED ( 10032 15000 ) N ;
    - u_engine1 sbt_engine + FIXED ( 93888 15000 ) N ;
    - u_engine2 sbt_engine + FIXED ( 177744 15000 ) FN ;
    - u_engine3 sbt_engine + FIXED ( 261600 15000 ) FN ;
    - u_merge sbt_merge + FIXED ( 52056 166680 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
