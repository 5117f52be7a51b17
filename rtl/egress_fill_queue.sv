// Fill response queue shared by the slices: oldest first, with fills taken over by the hit at the head.
module egress_fill_queue
  import vqc_pkg::*;
#(
  parameter int DEPTH = 12,
  parameter int ITEM_W = 63,
  parameter int HIT_DEPTH = 10
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic [SLICE_COUNT-1:0]                in_valid,
  input  logic [SLICE_COUNT-1:0][ITEM_W-1:0]    in_item,
  input  logic [$clog2(HIT_DEPTH+1)-1:0]        hit_count,         // hits waiting before this edge
  input  logic                                  hit_pop,
  input  logic                                  next_valid,
  input  logic [QID_W-1:0]                      next_qid,          // queue of the hit that heads next
  input  logic                                  next_select,       // the head leaves or none waits
  output logic                                  absorbing,
  output logic                                  several,           // more than one fill to take over
  output logic [COUNT_W-1:0]                    take_grants,
  output logic                                  head_valid,
  output logic [ITEM_W-1:0]                     head_item,
  input  logic                                  pop
);

  localparam int STAMP_W = $clog2(HIT_DEPTH + 1);

  logic [DEPTH-1:0][ITEM_W-1:0]      item_q;
  logic [DEPTH-1:0]                  valid_q;
  logic [DEPTH-1:0][STAMP_W-1:0]     stamp_q;     // hits still waiting that arrived before the entry
  logic [DEPTH-1:0]                  look_q;      // waiting fills that the head takes over

  logic [SLICE_COUNT-1:0][1:0]       rank;
  logic [2:0]                        arrivals;
  logic [DEPTH-1:0]                  free;
  logic [DEPTH-1:0][SLICE_COUNT-1:0] place;       // [i][r]: entry i takes the arrival of rank r
  logic [DEPTH-1:0]                  insert;
  logic [DEPTH-1:0][DEPTH-1:0]       ahead;      // [j][i]: entry j is waiting and older than entry i
  logic [DEPTH-1:0]                  oldest;
  logic [DEPTH-1:0]                  next_match;
  logic [DEPTH-1:0]                  match;
  logic [DEPTH-1:0]                  take;
  logic [DEPTH-1:0]                  seen_match;
  logic [STAMP_W-1:0]                stamp_stay;
  logic [STAMP_W-1:0]                stamp_pop;

  // PLACEMENT
  // Arrivals of one cycle are ranked in slice order. Ranks 0 to 3 take the lowest, the highest,
  // the second lowest and the second highest free entry, which are distinct while there are at
  // least as many free entries as arrivals; the reservations at the top guarantee that. Each
  // is found by prefix ORs, so no count runs through the twelve entries.
  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rank[s] = arrivals[1:0];
      arrivals = arrivals + 3'(in_valid[s]);
    end
  end

  assign free = ~valid_q;

  for (genvar i = 0; i < DEPTH; i++) begin : g_place
    logic below_one;
    logic below_two;
    logic above_one;
    logic above_two;

    always_comb begin
      below_one = 1'b0;
      below_two = 1'b0;
      for (int j = 0; j < i; j++) begin
        below_two = below_two | (below_one & free[j]);
        below_one = below_one | free[j];
      end
      above_one = 1'b0;
      above_two = 1'b0;
      for (int j = DEPTH - 1; j > i; j--) begin
        above_two = above_two | (above_one & free[j]);
        above_one = above_one | free[j];
      end
    end

    assign place[i][0] = free[i] & ~below_one;
    assign place[i][1] = free[i] & ~above_one;
    assign place[i][2] = free[i] & below_one & ~below_two;
    assign place[i][3] = free[i] & above_one & ~above_two;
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

    assign insert[i] = |select;

    always_ff @(posedge clk) begin
      if (insert[i]) begin
        item_q[i] <= chosen;
      end
    end
  end

  // AGE
  // One flop per pair of entries says which arrived first; same-cycle arrivals are ordered by entry.
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    assign ahead[i][i] = 1'b0;

    for (genvar j = i + 1; j < DEPTH; j++) begin : g_pair
      logic first_q;   // entry i arrived before entry j

      always_ff @(posedge clk) begin
        if (insert[j]) begin
          first_q <= 1'b1;
        end else if (insert[i]) begin
          first_q <= 1'b0;
        end
      end

      assign ahead[i][j] = valid_q[i] & first_q;
      assign ahead[j][i] = valid_q[j] & ~first_q;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_oldest
    logic [DEPTH-1:0] earlier;

    for (genvar j = 0; j < DEPTH; j++) begin : g_earlier
      assign earlier[j] = ahead[j][i];
    end

    assign oldest[i] = valid_q[i] & ~|earlier;
  end

  always_comb begin
    head_item = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_item = head_item | ({ITEM_W{oldest[i]}} & item_q[i]);
    end
  end

  assign head_valid = |valid_q;

  // ABSORPTION
  // The head takes over every older waiting fill of its queue, found a cycle ahead on the hit
  // that heads next (fills with at most one hit ahead). An entry taken over or left since then
  // is masked by its valid bit, which cannot rise again before the bits are formed anew.
  for (genvar i = 0; i < DEPTH; i++) begin : g_next
    assign next_match[i] = next_valid && valid_q[i] && stamp_q[i] <= STAMP_W'(1)
                        && item_q[i][RSP_QID_LSB +: QID_W] == next_qid;
  end

  assign match = look_q & valid_q;

  // One fill is taken a cycle, the lowest entry first, so that its grants need a single adder.
  always_comb begin
    seen_match[0] = 1'b0;
    for (int i = 1; i < DEPTH; i++) begin
      seen_match[i] = seen_match[i-1] | match[i-1];
    end
  end

  assign take = match & ~seen_match;
  assign absorbing = |match;
  assign several = |(match & seen_match);

  always_comb begin
    take_grants = '0;
    for (int i = 0; i < DEPTH; i++) begin
      take_grants = take_grants | ({COUNT_W{take[i]}} & item_q[i][RSP_GRANTS_LSB +: COUNT_W]);
    end
  end

  // STAMPS
  // A fill counts the hits that wait ahead of it; each hit leaving the queue takes one off. Both
  // outcomes are formed ahead, so that the late pop only selects.
  assign stamp_stay = hit_count;
  assign stamp_pop = hit_count - STAMP_W'(1);

  for (genvar i = 0; i < DEPTH; i++) begin : g_stamp
    logic [STAMP_W-1:0] lower;

    assign lower = stamp_q[i] == '0 ? '0 : stamp_q[i] - STAMP_W'(1);

    always_ff @(posedge clk) begin
      if (insert[i]) begin
        stamp_q[i] <= hit_pop ? stamp_pop : stamp_stay;
      end else if (hit_pop) begin
        stamp_q[i] <= lower;
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      look_q <= '0;
    end else begin
      valid_q <= (valid_q & ~take & ~({DEPTH{pop}} & oldest)) | insert;
      look_q <= next_select ? next_match : match;
    end
  end

  // CHECKS
  // The checks wait for the first reset, since the queue holds anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) $countones(~valid_q) >= int'(arrivals))
    else $error("fill response queue overflow");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(pop && hit_count != '0))
    else $error("fill response left while a hit waits");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(|look_q && hit_count == '0))
    else $error("fill response marked for take-over while no hit waits");

endmodule
