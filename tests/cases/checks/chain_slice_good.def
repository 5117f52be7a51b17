VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

COMPONENTS 12 ;
    - flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - flop_0_2 SDFHx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - flop_0_3 SDFHx1_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - flop_0_4 SDFHx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - scan_lockup_0_end DLLx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - flop_1_2 SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - flop_1_3 SDFHx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - flop_1_4 SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - scan_lockup_1_end DLLx1_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( flop_0_0 CLK ) ( flop_0_1 CLK ) ( flop_0_2 CLK ) ( flop_0_3 CLK ) ( flop_0_4 CLK ) ( scan_lockup_0_end CLK ) ( flop_1_0 CLK ) ( flop_1_1 CLK ) ( flop_1_2 CLK ) ( flop_1_3 CLK ) ( flop_1_4 CLK ) ( scan_lockup_1_end CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0_0 SI ) + USE SIGNAL ;
    - flop_0_0_qn ( flop_0_0 QN ) ( flop_0_1 SI ) + USE SIGNAL ;
    - flop_0_1_qn ( flop_0_1 QN ) ( flop_0_2 SI ) + USE SIGNAL ;
    - flop_0_2_qn ( flop_0_2 QN ) ( flop_0_3 SI ) + USE SIGNAL ;
    - flop_0_3_qn ( flop_0_3 QN ) ( flop_0_4 SI ) + USE SIGNAL ;
    - flop_0_4_qn ( flop_0_4 QN ) ( scan_lockup_0_end D ) + USE SIGNAL ;
    - scan_out[0] ( scan_lockup_0_end Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
    - flop_1_0_qn ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
    - flop_1_1_qn ( flop_1_1 QN ) ( flop_1_2 SI ) + USE SIGNAL ;
    - flop_1_2_qn ( flop_1_2 QN ) ( flop_1_3 SI ) + USE SIGNAL ;
    - flop_1_3_qn ( flop_1_3 QN ) ( flop_1_4 SI ) + USE SIGNAL ;
    - flop_1_4_qn ( flop_1_4 QN ) ( scan_lockup_1_end D ) + USE SIGNAL ;
    - scan_out[1] ( scan_lockup_1_end Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
