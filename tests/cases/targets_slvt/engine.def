VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 15 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 1242 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 1404 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 1566 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_SL + PLACED ( 1728 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_SL + PLACED ( 1890 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - cell_7 INVx1_ASAP7_75t_SL + PLACED ( 2214 1080 ) N ;
    - cell_8 INVx1_ASAP7_75t_R + PLACED ( 2376 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_R + PLACED ( 2538 1080 ) N ;
    - cell_10 INVx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - cell_11 INVx1_ASAP7_75t_R + PLACED ( 2862 1080 ) N ;
    - cell_12 INVx1_ASAP7_75t_R + PLACED ( 3024 1080 ) N ;
    - cell_13 INVx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - cell_14 INVx1_ASAP7_75t_R + PLACED ( 1242 1350 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
