VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 220000 110000 ) ;

COMPONENTS 4 ;
    - u_slice0 vqc_slice + FIXED ( 0 60000 ) N ;
    - u_slice1 vqc_slice + FIXED ( 120000 60000 ) FN ;
    - u_slice2 vqc_slice + FIXED ( 0 0 ) FS ;
    - u_slice3 vqc_slice + FIXED ( 120000 0 ) S ;
END COMPONENTS
END DESIGN
