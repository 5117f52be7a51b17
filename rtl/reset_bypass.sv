// Test-mode bypass of a reset synchronizer, built from kit cells.
module reset_bypass (
  input  logic test_mode,
  input  logic rst_in_n,    // the reset pin
  input  logic rst_sync_n,  // the synchronizer's output
  output logic rst_out_n
);

  logic mission;

  // A mux left to synthesis became one complex gate with a consensus term, through which the
  // reset pin still reached the flops with test_mode held at 0. In this AND-OR form test_mode = 0
  // blocks the pin's arc, so case analysis cuts it.
  INVx1_ASAP7_75t_R u_mission (
    .A (test_mode),
    .Y (mission)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (mission),
    .B2 (rst_sync_n),
    .Y  (rst_out_n)
  );

endmodule
