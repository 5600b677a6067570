VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN channels_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 200000 ) ;
COMPONENTS 4 ;
    - u_tile_0 nlc_tile + FIXED ( 10000 102000 ) FS ;
    - u_tile_1 nlc_tile + FIXED ( 75296 102000 ) FS ;
    - u_tile_2 nlc_tile + FIXED ( 10000 10000 ) N ;
    - u_tile_3 nlc_tile + FIXED ( 83296 10000 ) N ;
END COMPONENTS
END DESIGN
