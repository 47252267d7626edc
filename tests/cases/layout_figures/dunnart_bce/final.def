# ---------------------------------------------------------------------------
# final.def
# Top with a wide north strip and a wide channel
# ---------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dunnart_bce ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 126360 29430 ) ;
ROW ROW_0 asap7sc7p5t 432 270 N DO 2324 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 28890 FS DO 2324 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_bank0 bce_bank + FIXED ( 432 5000 ) N ;
    - u_bank1 bce_bank + FIXED ( 22592 5000 ) N ;
    - u_tracker bce_tracker + FIXED ( 57592 5000 ) N ;
    - u_bank2 bce_bank + FIXED ( 83752 5000 ) N ;
    - u_bank3 bce_bank + FIXED ( 105912 5000 ) N ;
    - _301_ INVx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - _302_ DFFHQNx1_ASAP7_75t_R + PLACED ( 1296 270 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2484 270 ) N ;
END COMPONENTS
END DESIGN
