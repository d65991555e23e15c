VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_merge ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 1242 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 1404 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 1566 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 1728 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
