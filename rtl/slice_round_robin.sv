// Round-robin choice among the four slices, starting after the slice granted last.
module slice_round_robin
  import vqc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [SLICE_COUNT-1:0] request,
  input  logic                   advance,
  output logic [SLICE_COUNT-1:0] grant,
  output logic [1:0]             grant_index
);

  logic [1:0] last_q;
  logic [1:0] candidate;
  logic       found;

  // The lowest offset is searched last, so it wins.
  always_comb begin
    found = 1'b0;
    grant_index = last_q;
    for (int offset = SLICE_COUNT; offset >= 1; offset--) begin
      candidate = last_q + 2'(offset);
      if (request[candidate]) begin
        found = 1'b1;
        grant_index = candidate;
      end
    end
  end

  always_comb begin
    grant = '0;
    grant[grant_index] = found;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= '0;
    end else if (advance) begin
      last_q <= grant_index;
    end
  end

endmodule
