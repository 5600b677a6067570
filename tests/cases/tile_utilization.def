VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tile_utilization_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1620 ) ;
ROW ROW_0 asap7sc7p5t 1080 540 N DO 48 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 540 ) N ;
    - logic0 NAND2xp5_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - logic1 INVx2_ASAP7_75t_R + PLACED ( 1458 540 ) N ;
    - clock0 BUFx12f_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - repair0 BUFx2_ASAP7_75t_R + PLACED ( 2862 540 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - fill1 DECAPx1_ASAP7_75t_R + PLACED ( 3186 540 ) N ;
END COMPONENTS
END DESIGN
