# ---------------------------------------------------------------------------
# final.def
# Bank too small, with SLVT cells and hold buffers over limit
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bce_bank ;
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
COMPONENTS 11 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 540 540 ) N ;
    - _101_ INVx1_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - _102_ INVx1_ASAP7_75t_SL + PLACED ( 1296 540 ) N ;
    - _103_ INVx1_ASAP7_75t_SL + PLACED ( 1512 540 ) N ;
    - _104_ NAND2x1_ASAP7_75t_SL + PLACED ( 1728 540 ) N ;
    - _105_ INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - hold2 BUFx4_ASAP7_75t_R + PLACED ( 1404 810 ) FS ;
    - _106_ TIEHIx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - FILLER_0_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 540 ) N ;
    - FILLER_1_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 2376 810 ) FS ;
END COMPONENTS
END DESIGN
