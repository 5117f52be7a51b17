// Inverse butterfly network of 128 bits, switch distance 1 at the input doubling to 64 at the output.
module bfly_inverse_network (
  input  logic [127:0]     data_in,
  input  logic [6:0][63:0] swap,
  output logic [127:0]     data_out
);

  logic [127:0] level [8];

  assign level[0] = data_in;

  for (genvar stage = 0; stage < 7; stage++) begin : g_stage
    for (genvar pair = 0; pair < 64; pair++) begin : g_pair
      localparam int LOWER = ((pair >> stage) << (stage + 1)) + (pair % (1 << stage));
      localparam int UPPER = LOWER + (1 << stage);

      assign level[stage + 1][LOWER] = swap[stage][pair] ? level[stage][UPPER] : level[stage][LOWER];
      assign level[stage + 1][UPPER] = swap[stage][pair] ? level[stage][LOWER] : level[stage][UPPER];
    end
  end

  assign data_out = level[7];

endmodule
