// Response queues of one slice: hits in arrival order, fills by age, and hits absorbing fills.
module egress_queue
  import vqc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [63:0] in_data,
  output logic        hit_ready,
  output logic [62:0] hit_head,
  input  logic        hit_pop,
  output logic        fill_ready,
  output logic        fill_blocked,   // the oldest fill is absorbed on this edge
  output logic [62:0] fill_head,
  input  logic        fill_pop,
  output logic        hit_credit,
  output logic        fill_credit,
  output logic        merge_sat,
  output logic        idle
);

  // An item is a response without its fill bit.
  localparam int ITEM_W = 63;
  localparam int HIT_DEPTH = 8;
  localparam int FILL_DEPTH = 4;

  logic [HIT_DEPTH-1:0][ITEM_W-1:0]      hit_item_q;
  logic [2:0]                            hit_write_q;
  logic [2:0]                            hit_read_q;
  logic [3:0]                            hit_count_q;
  logic [FILL_DEPTH-1:0][ITEM_W-1:0]     fill_item_q;
  logic [FILL_DEPTH-1:0]                 fill_valid_q;
  logic [FILL_DEPTH-1:0][FILL_DEPTH-1:0] older_q;        // [j][i]: entry j arrived before entry i
  logic                                  merge_valid_q;
  logic [2:0]                            merge_slot_q;
  logic [COUNT_W:0]                      merge_low_q;    // absorbed grants of fill entries 0 and 1
  logic [COUNT_W:0]                      merge_high_q;   // absorbed grants of fill entries 2 and 3
  logic [COUNT_W-1:0]                    merge_grants_q;
  logic [2:0]                            owed_q;         // fill credits not yet returned
  logic                                  hit_credit_q;
  logic                                  fill_credit_q;
  logic                                  merge_sat_q;

  logic [QID_W-1:0]                      in_qid;
  logic [ITEM_W-1:0]                     in_item;
  logic                                  hit_in;
  logic                                  fill_in;
  logic [FILL_DEPTH-1:0]                 absorb;
  logic [FILL_DEPTH-1:0][COUNT_W-1:0]    absorbed_grants;
  logic [COUNT_W+1:0]                    grant_sum;
  logic                                  saturated;
  logic [COUNT_W-1:0]                    merged_grants;
  logic [ITEM_W-1:0]                     stored_head;
  logic [3:0]                            hit_count_in;
  logic [FILL_DEPTH-1:0]                 oldest;
  logic [FILL_DEPTH-1:0]                 insert;
  logic [2:0]                            absorbed;
  logic [2:0]                            owed_kept;

  // ARRIVAL
  assign in_qid = in_data[RSP_QID_LSB +: QID_W];
  assign in_item = {in_data[63:RSP_FILL_BIT+1], in_data[RSP_FILL_BIT-1:0]};
  assign hit_in = in_valid & ~in_data[RSP_FILL_BIT];
  assign fill_in = in_valid & in_data[RSP_FILL_BIT];

  // ABSORPTION
  // A hit takes over every waiting fill response of its queue, so that the port never shows
  // the older state after the newer one. The fills leave on the arrival edge with their grants
  // summed in pairs, and the hit's entry gets the total in the next cycle.
  for (genvar j = 0; j < FILL_DEPTH; j++) begin : g_match
    assign absorb[j] = hit_in && fill_valid_q[j] && fill_item_q[j][RSP_QID_LSB +: QID_W] == in_qid;
    assign absorbed_grants[j] = absorb[j] ? fill_item_q[j][RSP_GRANTS_LSB +: COUNT_W] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= |absorb;
    end
  end

  always_ff @(posedge clk) begin
    merge_slot_q <= hit_write_q;
    merge_low_q <= {1'b0, absorbed_grants[0]} + {1'b0, absorbed_grants[1]};
    merge_high_q <= {1'b0, absorbed_grants[2]} + {1'b0, absorbed_grants[3]};
    merge_grants_q <= in_data[RSP_GRANTS_LSB +: COUNT_W];
  end

  assign grant_sum = (COUNT_W + 2)'(merge_grants_q) + (COUNT_W + 2)'(merge_low_q) + (COUNT_W + 2)'(merge_high_q);
  assign saturated = |grant_sum[COUNT_W+1:COUNT_W];
  assign merged_grants = saturated ? '1 : grant_sum[COUNT_W-1:0];

  // HIT QUEUE
  for (genvar i = 0; i < HIT_DEPTH; i++) begin : g_hit
    always_ff @(posedge clk) begin
      if (hit_in && hit_write_q == 3'(i)) begin
        hit_item_q[i] <= in_item;
      end else if (merge_valid_q && merge_slot_q == 3'(i)) begin
        hit_item_q[i][RSP_GRANTS_LSB +: COUNT_W] <= merged_grants;
      end
    end
  end

  // The count moves by the arrival first, so that the late pop only selects.
  assign hit_count_in = hit_count_q + 4'(hit_in);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_write_q <= '0;
      hit_read_q <= '0;
      hit_count_q <= '0;
    end else begin
      hit_write_q <= hit_write_q + 3'(hit_in);
      hit_read_q <= hit_pop ? hit_read_q + 3'd1 : hit_read_q;
      hit_count_q <= hit_pop ? hit_count_in - 4'd1 : hit_count_in;
    end
  end

  assign stored_head = hit_item_q[hit_read_q];

  always_comb begin
    hit_head = stored_head;
    if (merge_valid_q && merge_slot_q == hit_read_q) begin
      hit_head[RSP_GRANTS_LSB +: COUNT_W] = merged_grants;
    end
  end

  assign hit_ready = |hit_count_q;

  // FILL QUEUE
  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_oldest
    logic [FILL_DEPTH-1:0] earlier;

    for (genvar j = 0; j < FILL_DEPTH; j++) begin : g_earlier
      if (j == i) begin : g_self
        assign earlier[j] = 1'b0;
      end else begin : g_other
        assign earlier[j] = fill_valid_q[j] & older_q[j][i];
      end
    end

    assign oldest[i] = fill_valid_q[i] & ~|earlier;
  end

  always_comb begin
    fill_head = '0;
    for (int i = 0; i < FILL_DEPTH; i++) begin
      fill_head = fill_head | ({ITEM_W{oldest[i]}} & fill_item_q[i]);
    end
  end

  assign fill_ready = |fill_valid_q;
  assign fill_blocked = |(absorb & oldest);

  // The slice holds a fill slot for every fill response that it sends, so one entry is free.
  always_comb begin
    insert = '0;
    for (int i = FILL_DEPTH - 1; i >= 0; i--) begin
      if (!fill_valid_q[i]) begin
        insert = '0;
        insert[i] = fill_in;
      end
    end
  end

  for (genvar i = 0; i < FILL_DEPTH; i++) begin : g_fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill_valid_q[i] <= 1'b0;
      end else begin
        fill_valid_q[i] <= (fill_valid_q[i] & ~absorb[i] & ~(fill_pop & oldest[i])) | insert[i];
      end
    end

    always_ff @(posedge clk) begin
      if (insert[i]) begin
        fill_item_q[i] <= in_item;
      end
    end
  end

  // AGE
  always_ff @(posedge clk) begin
    for (int i = 0; i < FILL_DEPTH; i++) begin
      for (int j = 0; j < FILL_DEPTH; j++) begin
        if (j != i && insert[i]) begin
          older_q[j][i] <= fill_valid_q[j];
        end else if (j != i && insert[j]) begin
          older_q[j][i] <= 1'b0;
        end
      end
    end
  end

  // CREDITS
  // Several fills can leave on one edge, but the slice takes one credit a cycle.
  always_comb begin
    absorbed = '0;
    for (int j = 0; j < FILL_DEPTH; j++) begin
      absorbed = absorbed + 3'(absorb[j]);
    end
  end

  assign owed_kept = owed_q + absorbed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_q <= '0;
      hit_credit_q <= 1'b0;
      fill_credit_q <= 1'b0;
      merge_sat_q <= 1'b0;
    end else begin
      // A popped fill is returned at once and the rest wait their turn.
      if (fill_pop) begin
        owed_q <= owed_kept;
        fill_credit_q <= 1'b1;
      end else begin
        owed_q <= owed_kept - 3'(owed_kept != '0);
        fill_credit_q <= owed_kept != '0;
      end
      hit_credit_q <= hit_pop;
      merge_sat_q <= merge_valid_q & saturated;
    end
  end

  assign hit_credit = hit_credit_q;
  assign fill_credit = fill_credit_q;
  assign merge_sat = merge_sat_q;
  assign idle = ~hit_ready & ~fill_ready & ~|owed_q & ~merge_valid_q;

endmodule
