VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vqc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;

COMPONENTS 13 ;
    - u_slice0 vqc_slice + PLACED ( 0 0 ) N ;
    - u_slice1 vqc_slice + PLACED ( 1080 0 ) N ;
    - u_slice2 vqc_slice + PLACED ( 2160 0 ) N ;
    - u_slice3 vqc_slice + PLACED ( 3240 0 ) N ;
    - u_axi_clock_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - top_ahead SDFHx1_ASAP7_75t_R + PLACED ( 12960 0 ) N ;
    - top_8_0 SDFHx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
    - top_8_1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 0 ) N ;
    - scan_lockup_8_2 DLLx1_ASAP7_75t_R + PLACED ( 7560 0 ) N ;
    - top_8_2 SDFHx1_ASAP7_75t_R + PLACED ( 8640 0 ) N ;
    - top_8_3 SDFHx1_ASAP7_75t_R + PLACED ( 9720 0 ) N ;
    - top_8_4 SDFHx1_ASAP7_75t_R + PLACED ( 10800 0 ) N ;
    - scan_lockup_8_end DLLx1_ASAP7_75t_R + PLACED ( 11880 0 ) N ;
END COMPONENTS
PINS 19 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 27 ;
    - clk ( PIN clk ) ( u_axi_clock_gate.u_cell CLK ) ( u_slice0 clk ) ( u_slice1 clk ) ( u_slice2 clk ) ( u_slice3 clk ) ( top_8_2 CLK ) ( top_ahead CLK ) ( top_8_3 CLK ) ( top_8_4 CLK ) ( scan_lockup_8_end CLK ) + USE SIGNAL ;
    - axi_gclk ( u_axi_clock_gate.u_cell GCLK ) ( top_8_0 CLK ) ( top_8_1 CLK ) ( scan_lockup_8_2 CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( top_ahead SI ) + USE SIGNAL ;
    - top_ahead_qn ( top_ahead QN ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( top_8_0 SI ) + USE SIGNAL ;
    - top_8_0_qn ( top_8_0 QN ) ( top_8_1 SI ) + USE SIGNAL ;
    - top_8_1_qn ( top_8_1 QN ) ( scan_lockup_8_2 D ) + USE SIGNAL ;
    - scan_lockup_8_2_q ( scan_lockup_8_2 Q ) ( top_8_2 SI ) + USE SIGNAL ;
    - top_8_2_qn ( top_8_2 QN ) ( top_8_3 SI ) + USE SIGNAL ;
    - top_8_3_qn ( top_8_3 QN ) ( top_8_4 SI ) + USE SIGNAL ;
    - top_8_4_qn ( top_8_4 QN ) ( scan_lockup_8_end D ) + USE SIGNAL ;
    - scan_out[8] ( scan_lockup_8_end Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
END NETS
END DESIGN
