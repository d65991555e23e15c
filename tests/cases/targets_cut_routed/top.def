VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345600 203730 ) ;
COMPONENTS 5 ;
    - u_engine0 sbt_engine + FIXED ( 10032 1000 ) N ;
    - u_engine1 sbt_engine + FIXED ( 93888 1000 ) N ;
    - u_engine2 sbt_engine + FIXED ( 177744 1000 ) FN ;
    - u_engine3 sbt_engine + FIXED ( 261600 1000 ) FN ;
    - u_merge sbt_merge + FIXED ( 52056 152680 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 42 ;
    - wire_0 + USE SIGNAL
      + ROUTED M2 ( 150000 0 ) ( 190000 * ) ;
    - wire_1 + USE SIGNAL
      + ROUTED M4 ( 150000 20 ) ( 190000 * ) ;
    - wire_2 + USE SIGNAL
      + ROUTED M6 ( 150000 40 ) ( 190000 * ) ;
    - wire_3 + USE SIGNAL
      + ROUTED M2 ( 150000 60 ) ( 190000 * ) ;
    - wire_4 + USE SIGNAL
      + ROUTED M4 ( 150000 80 ) ( 190000 * ) ;
    - wire_5 + USE SIGNAL
      + ROUTED M6 ( 150000 100 ) ( 190000 * ) ;
    - wire_6 + USE SIGNAL
      + ROUTED M2 ( 150000 120 ) ( 190000 * ) ;
    - wire_7 + USE SIGNAL
      + ROUTED M4 ( 150000 140 ) ( 190000 * ) ;
    - wire_8 + USE SIGNAL
      + ROUTED M6 ( 150000 160 ) ( 190000 * ) ;
    - wire_9 + USE SIGNAL
      + ROUTED M2 ( 150000 180 ) ( 190000 * ) ;
    - wire_10 + USE SIGNAL
      + ROUTED M4 ( 150000 200 ) ( 190000 * ) ;
    - wire_11 + USE SIGNAL
      + ROUTED M6 ( 150000 220 ) ( 190000 * ) ;
    - wire_12 + USE SIGNAL
      + ROUTED M2 ( 150000 240 ) ( 190000 * ) ;
    - wire_13 + USE SIGNAL
      + ROUTED M4 ( 150000 260 ) ( 190000 * ) ;
    - wire_14 + USE SIGNAL
      + ROUTED M6 ( 150000 280 ) ( 190000 * ) ;
    - wire_15 + USE SIGNAL
      + ROUTED M2 ( 150000 300 ) ( 190000 * ) ;
    - wire_16 + USE SIGNAL
      + ROUTED M4 ( 150000 320 ) ( 190000 * ) ;
    - wire_17 + USE SIGNAL
      + ROUTED M6 ( 150000 340 ) ( 190000 * ) ;
    - wire_18 + USE SIGNAL
      + ROUTED M2 ( 150000 360 ) ( 190000 * ) ;
    - wire_19 + USE SIGNAL
      + ROUTED M4 ( 150000 380 ) ( 190000 * ) ;
    - wire_20 + USE SIGNAL
      + ROUTED M6 ( 150000 400 ) ( 190000 * ) ;
    - wire_21 + USE SIGNAL
      + ROUTED M2 ( 150000 420 ) ( 190000 * ) ;
    - wire_22 + USE SIGNAL
      + ROUTED M4 ( 150000 440 ) ( 190000 * ) ;
    - wire_23 + USE SIGNAL
      + ROUTED M6 ( 150000 460 ) ( 190000 * ) ;
    - wire_24 + USE SIGNAL
      + ROUTED M2 ( 150000 480 ) ( 190000 * ) ;
    - wire_25 + USE SIGNAL
      + ROUTED M4 ( 150000 500 ) ( 190000 * ) ;
    - wire_26 + USE SIGNAL
      + ROUTED M6 ( 150000 520 ) ( 190000 * ) ;
    - wire_27 + USE SIGNAL
      + ROUTED M2 ( 150000 540 ) ( 190000 * ) ;
    - wire_28 + USE SIGNAL
      + ROUTED M4 ( 150000 560 ) ( 190000 * ) ;
    - wire_29 + USE SIGNAL
      + ROUTED M6 ( 150000 580 ) ( 190000 * ) ;
    - wire_30 + USE SIGNAL
      + ROUTED M2 ( 150000 600 ) ( 190000 * ) ;
    - wire_31 + USE SIGNAL
      + ROUTED M4 ( 150000 620 ) ( 190000 * ) ;
    - wire_32 + USE SIGNAL
      + ROUTED M6 ( 150000 640 ) ( 190000 * ) ;
    - wire_33 + USE SIGNAL
      + ROUTED M2 ( 150000 660 ) ( 190000 * ) ;
    - wire_34 + USE SIGNAL
      + ROUTED M4 ( 150000 680 ) ( 190000 * ) ;
    - wire_35 + USE SIGNAL
      + ROUTED M6 ( 150000 700 ) ( 190000 * ) ;
    - wire_36 + USE SIGNAL
      + ROUTED M2 ( 150000 720 ) ( 190000 * ) ;
    - wire_37 + USE SIGNAL
      + ROUTED M4 ( 150000 740 ) ( 190000 * ) ;
    - wire_38 + USE SIGNAL
      + ROUTED M6 ( 150000 760 ) ( 190000 * ) ;
    - wire_39 + USE SIGNAL
      + ROUTED M2 ( 150000 780 ) ( 190000 * ) ;
    - wire_40 + USE SIGNAL
      + ROUTED M4 ( 150000 800 ) ( 190000 * ) ;
    - wire_41 + USE SIGNAL
      + ROUTED M6 ( 150000 820 ) ( 190000 * ) ;
END NETS
END DESIGN
