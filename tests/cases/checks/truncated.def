VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;

COMPONENTS 3 ;
    - u_logic0 INVx1_ASAP7_75t_R + PLACED ( 1080 6480 ) N ;
    - u_logic1 INVx1_ASAP7_75t_R + PLACED ( 2160 6480 ) N ;
END COMPONENTS
END DESIGN
