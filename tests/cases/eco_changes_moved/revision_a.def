VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sbt_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 600 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 600 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 600 BY 1 STEP 54 0 ;
COMPONENTS 49 ;
    - u_run_table.u_bank0.u_macro fakeregfile_128x64 + FIXED ( 40000 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
    - state_q_0 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1080 ) N ;
    - state_q_1 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
    - state_q_2 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1080 ) N ;
    - state_q_3 SDFHx1_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - state_q_4 SDFHx1_ASAP7_75t_R + PLACED ( 6912 1080 ) N ;
    - state_q_5 SDFHx1_ASAP7_75t_R + PLACED ( 8316 1080 ) N ;
    - state_q_6 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - state_q_7 SDFHx1_ASAP7_75t_R + PLACED ( 11124 1080 ) N ;
    - state_q_8 SDFHx1_ASAP7_75t_R + PLACED ( 12528 1080 ) N ;
    - state_q_9 SDFHx1_ASAP7_75t_R + PLACED ( 13932 1080 ) N ;
    - state_q_10 SDFHx1_ASAP7_75t_R + PLACED ( 15336 1080 ) N ;
    - state_q_11 SDFHx1_ASAP7_75t_R + PLACED ( 16740 1080 ) N ;
    - state_q_12 SDFHx1_ASAP7_75t_R + PLACED ( 18144 1080 ) N ;
    - state_q_13 SDFHx1_ASAP7_75t_R + PLACED ( 19548 1080 ) N ;
    - state_q_14 SDFHx1_ASAP7_75t_R + PLACED ( 20952 1080 ) N ;
    - state_q_15 SDFHx1_ASAP7_75t_R + PLACED ( 22356 1080 ) N ;
    - state_q_16 SDFHx1_ASAP7_75t_R + PLACED ( 23760 1080 ) N ;
    - state_q_17 SDFHx1_ASAP7_75t_R + PLACED ( 25164 1080 ) N ;
    - state_q_18 SDFHx1_ASAP7_75t_R + PLACED ( 26568 1080 ) N ;
    - state_q_19 SDFHx1_ASAP7_75t_R + PLACED ( 27972 1080 ) N ;
    - state_q_20 SDFHx1_ASAP7_75t_R + PLACED ( 29376 1080 ) N ;
    - state_q_21 SDFHx1_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - state_q_22 SDFHx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
    - state_q_23 SDFHx1_ASAP7_75t_R + PLACED ( 4104 1350 ) FS ;
    - state_q_24 SDFHx1_ASAP7_75t_R + PLACED ( 5508 1350 ) FS ;
    - state_q_25 SDFHx1_ASAP7_75t_R + PLACED ( 6912 1350 ) FS ;
    - state_q_26 SDFHx1_ASAP7_75t_R + PLACED ( 8316 1350 ) FS ;
    - state_q_27 SDFHx1_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
    - state_q_28 SDFHx1_ASAP7_75t_R + PLACED ( 11124 1350 ) FS ;
    - state_q_29 SDFHx1_ASAP7_75t_R + PLACED ( 12528 1350 ) FS ;
    - cell_0 INVx1_ASAP7_75t_R + PLACED ( 1296 2700 ) N ;
    - cell_1 INVx1_ASAP7_75t_R + PLACED ( 1512 2700 ) N ;
    - cell_2 INVx1_ASAP7_75t_R + PLACED ( 1728 2700 ) N ;
    - cell_3 INVx1_ASAP7_75t_R + PLACED ( 1944 2700 ) N ;
    - cell_4 INVx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - cell_5 INVx1_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - cell_6 INVx1_ASAP7_75t_R + PLACED ( 2592 2700 ) N ;
    - cell_7 INVx1_ASAP7_75t_R + PLACED ( 2808 2700 ) N ;
    - clkbuf_0_core_clk BUFx2_ASAP7_75t_R + PLACED ( 4968 2700 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5994 2700 ) N ;
    - FILLER_9_0 FILLERxp5_ASAP7_75t_R + PLACED ( 7992 2700 ) N ;
    - FILLER_9_1 FILLERxp5_ASAP7_75t_R + PLACED ( 8046 2700 ) N ;
    - FILLER_9_2 FILLERxp5_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
    - FILLER_9_3 FILLERxp5_ASAP7_75t_R + PLACED ( 8154 2700 ) N ;
    - FILLER_9_4 FILLERxp5_ASAP7_75t_R + PLACED ( 8208 2700 ) N ;
    - FILLER_9_5 FILLERxp5_ASAP7_75t_R + PLACED ( 8262 2700 ) N ;
END COMPONENTS
PINS 2 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 5000 40000 ) N ;
    - req_tag + NET req_tag + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -72 ) ( 12 72 )
        + PLACED ( 7000 0 ) N ;
END PINS
END DESIGN
