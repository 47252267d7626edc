# ---------------------------------------------------------------------------
# final.def
# Tracker without any cell named by hold repair
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bce_tracker ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 3780 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 180 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 180 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 180 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - _201_ INVx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - _202_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 540 ) N ;
    - _203_ TIELOx1_ASAP7_75t_L + PLACED ( 2484 540 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
END COMPONENTS
END DESIGN
