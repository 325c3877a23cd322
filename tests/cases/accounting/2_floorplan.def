VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rpe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 108 270 ) N ;
    - _1_ INVx1_ASAP7_75t_L ;
    - _2_ DFFHQNx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
