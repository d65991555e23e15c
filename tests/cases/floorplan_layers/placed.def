VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 62160 36260 ) ;
COMPONENTS 8 ;
    - u_table0 fakeregfile_128x64 + FIXED ( 6000 1580 ) N ;
    - u_table1 fakeregfile_128x64 + FIXED ( 14360 1580 ) FN ;
    - u_table2 fakeregfile_128x64 + FIXED ( 33000 1580 ) N ;
    - u_table3 fakeregfile_128x64 + FIXED ( 41360 1580 ) FN ;
    - u_scan0 SDFHx1_ASAP7_75t_R + PLACED ( 55000 1080 ) N ;
    - u_scan1 SDFHx1_ASAP7_75t_R + PLACED ( 56500 1080 ) N ;
    - u_scan2 SDFHx1_ASAP7_75t_R + PLACED ( 58000 1080 ) N ;
    - u_scan3 SDFHx1_ASAP7_75t_R + PLACED ( 59500 1080 ) N ;
END COMPONENTS
PINS 10 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 2000 36212 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 2500 36212 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 3000 36212 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 3500 36212 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 4000 36212 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 4500 36212 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 5000 36212 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 5500 36212 ) N ;
    - cap_draw[0] + NET cap_draw[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 20000 48 ) N ;
    - cap_draw[1] + NET cap_draw[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -48 ) ( 12 48 )
        + FIXED ( 30000 48 ) N ;
END PINS
BLOCKAGES 4 ;
    - PLACEMENT + SOFT RECT ( 1680 1580 ) ( 4920 35180 ) ;
    - PLACEMENT + SOFT RECT ( 23800 1580 ) ( 27040 35180 ) ;
    - PLACEMENT + SOFT RECT ( 28680 1580 ) ( 31920 35180 ) ;
    - PLACEMENT + SOFT RECT ( 50800 1580 ) ( 54040 35180 ) ;
END BLOCKAGES
NETS 10 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_scan0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_scan0 QN ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_scan1 SI ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_scan1 QN ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_scan2 SI ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_scan2 QN ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_scan3 SI ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_scan3 QN ) + USE SIGNAL ;
    - cap_draw[0] ( PIN cap_draw[0] ) ( u_scan0 D ) + USE SIGNAL ;
    - cap_draw[1] ( PIN cap_draw[1] ) ( u_scan1 D ) + USE SIGNAL ;
END NETS
END DESIGN
