VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;

COMPONENTS 3 ;
    - u_tag0 fakeram7_64x28 + FIXED ( 0 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 6480 ) N ;
    - u_logic INVx1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
END COMPONENTS
END DESIGN
