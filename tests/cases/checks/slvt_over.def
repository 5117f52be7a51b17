VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 12000 12000 ) ;

COMPONENTS 4 ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 6480 ) N ;
    - u_fast0 INVx1_ASAP7_75t_SL + PLACED ( 1080 6480 ) N ;
    - u_fast1 NAND2xp5_ASAP7_75t_SL + PLACED ( 2160 6480 ) N ;
    - u_slow BUFx2_ASAP7_75t_R + PLACED ( 3240 6480 ) N ;
END COMPONENTS
END DESIGN
