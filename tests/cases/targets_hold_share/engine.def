VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3240 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - req_tag_q SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 1350 1350 ) FS ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 1512 1350 ) FS ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - req_tag + NET req_tag + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) ;
    - clk_leaf ( clkbuf_0_core_clk Y ) ( req_tag_q CLK ) ;
    - req_tag ( PIN req_tag ) ( hold1 A ) ;
    - req_tag_hold ( hold1 Y ) ( hold2 A ) ;
    - req_tag_late ( hold2 Y ) ( req_tag_q D ) ;
END NETS
END DESIGN
