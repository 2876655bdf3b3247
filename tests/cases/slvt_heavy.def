VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_heavy ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 540 0 ) N ;
    - plain_0 INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - plain_1 INVx1_ASAP7_75t_L + PLACED ( 1620 0 ) N ;
END COMPONENTS
END DESIGN
