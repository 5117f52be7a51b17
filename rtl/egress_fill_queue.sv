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
  input  logic                                  absorb_enable,
  input  logic [QID_W-1:0]                      head_qid,          // queue of the oldest waiting hit
  output logic                                  absorbing,
  output logic [COUNT_W+$clog2(DEPTH)-1:0]      absorbed_grants,   // taken over on the last edge
  output logic [$clog2(DEPTH+1)-1:0]            absorbed_count,
  output logic                                  head_valid,
  output logic [ITEM_W-1:0]                     head_item,
  input  logic                                  pop
);

  localparam int STAMP_W = $clog2(HIT_DEPTH + 1);
  localparam int TALLY_W = $clog2(DEPTH + 1);
  localparam int SUM_W = COUNT_W + $clog2(DEPTH);

  logic [DEPTH-1:0][ITEM_W-1:0]      item_q;
  logic [DEPTH-1:0]                  valid_q;
  logic [DEPTH-1:0][STAMP_W-1:0]     stamp_q;     // hits still waiting that arrived before the entry
  logic [DEPTH-1:0]                  absorbed_q;

  logic [SLICE_COUNT-1:0][1:0]       rank;
  logic [2:0]                        arrivals;
  logic [DEPTH-1:0][2:0]             free_rank;
  logic [DEPTH-1:0]                  insert;
  logic [DEPTH-1:0][DEPTH-1:0]       ahead;      // [j][i]: entry j is waiting and older than entry i
  logic [DEPTH-1:0]                  oldest;
  logic [DEPTH-1:0]                  match;
  logic [STAMP_W-1:0]                new_stamp;

  // PLACEMENT
  // Arrivals of one cycle take the free entries in slice order, lowest entry first.
  always_comb begin
    arrivals = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      rank[s] = arrivals[1:0];
      arrivals = arrivals + 3'(in_valid[s]);
    end
  end

  always_comb begin
    logic [2:0] seen;
    seen = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_rank[i] = seen;
      if (!valid_q[i] && seen != 3'd4) begin
        seen = seen + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic [SLICE_COUNT-1:0] select;
    logic [ITEM_W-1:0]      chosen;

    for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_select
      assign select[s] = in_valid[s] && !valid_q[i] && free_rank[i] == {1'b0, rank[s]};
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
      logic first_q;   // entry i arrived ahead entry j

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
  // The hit at the head takes over every waiting fill of its queue that arrived ahead it, which
  // is every fill of that queue whose stamp has run down to zero. Fills never leave while a hit
  // waits, so none of them is lost between the hit's arrival and its turn.
  for (genvar i = 0; i < DEPTH; i++) begin : g_match
    assign match[i] = absorb_enable && valid_q[i] && stamp_q[i] == '0
                   && item_q[i][RSP_QID_LSB +: QID_W] == head_qid;
  end

  assign absorbing = |match;

  // STAMPS
  // A fill counts the hits that wait ahead of it; each hit leaving the queue takes one off.
  assign new_stamp = hit_count - STAMP_W'(hit_pop);

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert[i]) begin
        stamp_q[i] <= new_stamp;
      end else if (hit_pop && stamp_q[i] != '0) begin
        stamp_q[i] <= stamp_q[i] - STAMP_W'(1);
      end
    end
  end

  // ENTRIES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      absorbed_q <= '0;
    end else begin
      valid_q <= (valid_q & ~match & ~({DEPTH{pop}} & oldest)) | insert;
      absorbed_q <= match;
    end
  end

  // An absorbed entry may be written again on the next edge, so its grants are summed in the
  // cycle after the absorption, while the entry still holds them.
  always_comb begin
    absorbed_grants = '0;
    absorbed_count = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (absorbed_q[i]) begin
        absorbed_grants = absorbed_grants + SUM_W'(item_q[i][RSP_GRANTS_LSB +: COUNT_W]);
        absorbed_count = absorbed_count + TALLY_W'(1);
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) $countones(~valid_q) >= int'(arrivals))
    else $error("fill response queue overflow");

  assert property (@(posedge clk) disable iff (!rst_n) !(pop && hit_count != '0))
    else $error("fill response left while a hit waits");

endmodule
