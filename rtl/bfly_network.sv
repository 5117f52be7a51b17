// Butterfly network of 128 bits, switch distance 64 at the input halving to 1 at the output.
module bfly_network (
  input  logic [127:0]     data_in,
  input  logic [6:0][63:0] swap,
  output logic [127:0]     data_out
);

  logic [127:0] level [8];

  assign level[7] = data_in;

  for (genvar stage = 6; stage >= 0; stage--) begin : g_stage
    for (genvar pair = 0; pair < 64; pair++) begin : g_pair
      localparam int LOWER = ((pair >> stage) << (stage + 1)) + (pair % (1 << stage));
      localparam int UPPER = LOWER + (1 << stage);

      assign level[stage][LOWER] = swap[stage][pair] ? level[stage + 1][UPPER] : level[stage + 1][LOWER];
      assign level[stage][UPPER] = swap[stage][pair] ? level[stage + 1][LOWER] : level[stage + 1][UPPER];
    end
  end

  assign data_out = level[0];

endmodule
