// Hit response queue shared by the slices: a ring in arrival order, up to one arrival per slice a cycle.
module egress_hit_queue
  import vqc_pkg::*;
#(
  parameter int DEPTH = 10,
  parameter int ITEM_W = 63
) (
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [SLICE_COUNT-1:0]             in_valid,
  input  logic [SLICE_COUNT-1:0][ITEM_W-1:0] in_item,
  output logic                               head_valid,
  output logic [ITEM_W-1:0]                  head_item,
  input  logic                               pop,
  output logic [$clog2(DEPTH+1)-1:0]         count
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int LEVEL_W = $clog2(DEPTH + 1);

  logic [DEPTH-1:0][ITEM_W-1:0]         item_q;
  logic [INDEX_W-1:0]                   write_q;
  logic [INDEX_W-1:0]                   read_q;
  logic [LEVEL_W-1:0]                   count_q;

  logic [SLICE_COUNT-1:0][1:0]          rank;
  logic [DEPTH-1:0][SLICE_COUNT-1:0]    place;       // [i][r]: entry i takes the arrival of rank r
  logic [2:0]                           arrivals;
  logic [INDEX_W:0]                     write_sum;
  logic [LEVEL_W:0]                     count_in;
  logic [LEVEL_W:0]                     count_next;

  // PLACEMENT
  // Arrivals of one cycle take consecutive entries in slice order. Each entry knows its distance
  // from the write pointer ahead of the arrivals, so an arrival only compares its rank.
  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rank[s] = arrivals[1:0];
      arrivals = arrivals + 3'(in_valid[s]);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic [INDEX_W-1:0] distance;

    assign distance = INDEX_W'(i) >= write_q ? INDEX_W'(i) - write_q : INDEX_W'(i + DEPTH) - write_q;

    for (genvar r = 0; r < SLICE_COUNT; r++) begin : g_rank
      assign place[i][r] = distance == INDEX_W'(r);
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [SLICE_COUNT-1:0] select;
    logic [ITEM_W-1:0]      chosen;

    for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_select
      assign select[s] = in_valid[s] && place[i][rank[s]];
    end

    always_comb begin
      chosen = '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        chosen = chosen | ({ITEM_W{select[s]}} & in_item[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (|select) begin
        item_q[i] <= chosen;
      end
    end
  end

  // POINTERS
  assign write_sum = (INDEX_W + 1)'(write_q) + (INDEX_W + 1)'(arrivals);
  // The count moves by the arrivals first, so that the late pop only selects.
  assign count_in = (LEVEL_W + 1)'(count_q) + (LEVEL_W + 1)'(arrivals);
  assign count_next = pop ? count_in - (LEVEL_W + 1)'(1) : count_in;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= '0;
      read_q <= '0;
      count_q <= '0;
    end else begin
      write_q <= write_sum >= (INDEX_W + 1)'(DEPTH) ? INDEX_W'(write_sum - (INDEX_W + 1)'(DEPTH))
                                                   : INDEX_W'(write_sum);
      if (pop) begin
        read_q <= read_q == INDEX_W'(DEPTH - 1) ? '0 : read_q + INDEX_W'(1);
      end
      count_q <= count_next[LEVEL_W-1:0];
    end
  end

  assign head_valid = count_q != '0;
  assign head_item = item_q[read_q];
  assign count = count_q;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_next <= (LEVEL_W + 1)'(DEPTH))
    else $error("hit response queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !pop || head_valid)
    else $error("hit response queue popped while empty");

endmodule
