// Two-flop reset synchronizer without asynchronous clear, bypassed in test mode.
module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_q;
  logic second_q;

  // Both the assertion and the release pass through the two flops, so the reset reaches the
  // synchronous-reset flops behind it only on a clock edge.
  always_ff @(posedge clk) begin
    first_q <= rst_in_n;
    second_q <= first_q;
  end

  // The tester drives the reset directly in test mode.
  reset_bypass u_bypass (
    .test_mode  (test_mode),
    .rst_in_n   (rst_in_n),
    .rst_sync_n (second_q),
    .rst_out_n  (rst_out_n)
  );

endmodule
