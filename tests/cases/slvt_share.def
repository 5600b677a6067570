VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - fast0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1620 1080 ) N ;
    - fast1 INVx2_ASAP7_75t_SL + PLACED ( 2700 1080 ) N ;
    - slow0 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - fill1 DECAPx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
END COMPONENTS
END DESIGN
