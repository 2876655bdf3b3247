VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 40 BY 1 STEP 54 0 ;
REGIONS 1 ;
    - array ( 0 0 ) ( 1080 1080 ) ;
END REGIONS
COMPONENTS 6 ;
    - array_0 BUFx24_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - array_1 BUFx24_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - array_2 BUFx24_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - array_3 BUFx24_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - band_0 BUFx24_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - band_1 BUFx24_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
END COMPONENTS
END DESIGN
