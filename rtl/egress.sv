// Response port: shared hit and fill response queues, hits first, into the output register.
module egress
  import vqc_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [SLICE_COUNT-1:0]       slice_rsp_valid,
  input  logic [SLICE_COUNT-1:0][63:0] slice_rsp_data,
  output logic                         rsp_valid,
  input  logic                         rsp_ready,
  output logic [63:0]                  rsp_data,
  output logic                         hit_release,    // a hit response left the port
  output logic [1:0]                   fill_release,   // fill entries given back, left or absorbed
  output logic                         merge_sat,
  output logic                         idle
);

  // An item is a response without its fill bit.
  localparam int ITEM_W = 63;
  localparam int HIT_DEPTH = 10;
  localparam int FILL_DEPTH = 24;
  localparam int HIT_COUNT_W = $clog2(HIT_DEPTH + 1);

  logic                               out_valid_q;
  logic [63:0]                        out_data_q;
  logic                               merged_q;          // the head hit holds its summed grants
  logic [COUNT_W-1:0]                 merged_grants_q;
  logic                               saturated_q;       // the head hit's sum held at 255
  logic                               hit_release_q;
  logic [1:0]                         fill_release_q;
  logic                               merge_sat_q;

  logic [SLICE_COUNT-1:0][ITEM_W-1:0] slice_item;
  logic [SLICE_COUNT-1:0]             hit_in;
  logic [SLICE_COUNT-1:0]             fill_in;
  logic                               hit_valid;
  logic [ITEM_W-1:0]                  hit_head;
  logic [HIT_COUNT_W-1:0]             hit_count;
  logic [ITEM_W-1:0]                  hit_second;
  logic [QID_W-1:0]                   arrival_qid;
  logic                               next_valid;
  logic [QID_W-1:0]                   next_qid;
  logic                               next_select;
  logic                               fill_valid;
  logic [ITEM_W-1:0]                  fill_head;
  logic                               absorbing;
  logic                               several;
  logic [COUNT_W-1:0]                 take_grants;
  logic [COUNT_W-1:0]                 grant_base;
  logic [COUNT_W:0]                   grant_total;
  logic                               saturated;
  logic [COUNT_W-1:0]                 merged_grants;
  logic [ITEM_W-1:0]                  hit_item;
  logic                               out_free;
  logic                               hit_go;
  logic                               fill_go;
  logic                               hit_pop;
  logic                               fill_pop;
  logic                               load;
  logic                               port_take;

  // ARRIVALS
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_arrival
    assign slice_item[s] = {slice_rsp_data[s][63:RSP_FILL_BIT+1], slice_rsp_data[s][RSP_FILL_BIT-1:0]};
    assign hit_in[s] = slice_rsp_valid[s] & ~slice_rsp_data[s][RSP_FILL_BIT];
    assign fill_in[s] = slice_rsp_valid[s] & slice_rsp_data[s][RSP_FILL_BIT];
  end

  // QUEUES
  egress_hit_queue #(
    .DEPTH  (HIT_DEPTH),
    .ITEM_W (ITEM_W)
  ) u_hit_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid    (hit_in),
    .in_item     (slice_item),
    .head_valid  (hit_valid),
    .head_item   (hit_head),
    .pop         (hit_pop),
    .count       (hit_count),
    .second_item (hit_second)
  );

  egress_fill_queue #(
    .DEPTH     (FILL_DEPTH),
    .ITEM_W    (ITEM_W),
    .HIT_DEPTH (HIT_DEPTH)
  ) u_fill_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (fill_in),
    .in_item         (slice_item),
    .hit_count       (hit_count),
    .hit_pop         (hit_pop),
    .next_valid      (next_valid),
    .next_qid        (next_qid),
    .next_select     (next_select),
    .absorbing       (absorbing),
    .several         (several),
    .take_grants     (take_grants),
    .head_valid      (fill_valid),
    .head_item       (fill_head),
    .pop             (fill_pop)
  );

  // NEXT HEAD
  // The hit that heads after this cycle: the second one if the head leaves, else the first
  // arrival in slice order when the queue empties or is empty.
  always_comb begin
    arrival_qid = '0;
    for (int s = SLICE_COUNT - 1; s >= 0; s--) begin
      if (hit_in[s]) begin
        arrival_qid = slice_item[s][RSP_QID_LSB +: QID_W];
      end
    end
  end

  assign next_valid = hit_count >= HIT_COUNT_W'(2) || |hit_in;
  assign next_qid = hit_count >= HIT_COUNT_W'(2) ? hit_second[RSP_QID_LSB +: QID_W] : arrival_qid;
  assign next_select = hit_pop | ~hit_valid;

  // MERGE
  // A head hit takes over one fill of its queue a cycle and adds its grants at once. It waits
  // while more than one is left, and leaves with the last one, so a single take-over costs no
  // port cycle.
  assign grant_base = merged_q ? merged_grants_q : hit_head[RSP_GRANTS_LSB +: COUNT_W];
  assign grant_total = {1'b0, grant_base} + {1'b0, take_grants};
  assign saturated = grant_total[COUNT_W];
  assign merged_grants = saturated ? '1 : grant_total[COUNT_W-1:0];

  always_comb begin
    hit_item = hit_head;
    hit_item[RSP_GRANTS_LSB +: COUNT_W] = merged_grants;
  end

  // OUTPUT REGISTER
  // Fills wait while any hit does, so that none leaves ahead of a hit that may take it over.
  assign out_free = ~out_valid_q | rsp_ready;
  assign hit_go = hit_valid & ~several;
  assign fill_go = ~hit_valid & fill_valid;
  assign hit_pop = out_free & hit_go;
  assign fill_pop = out_free & fill_go;
  assign load = hit_pop | fill_pop;
  assign port_take = out_valid_q & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      merged_q <= 1'b0;
      saturated_q <= 1'b0;
      hit_release_q <= 1'b0;
      fill_release_q <= '0;
      merge_sat_q <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~rsp_ready);
      merged_q <= (absorbing | merged_q) & ~hit_pop;
      saturated_q <= (saturated_q | saturated) & ~hit_pop;
      hit_release_q <= port_take & ~out_data_q[RSP_FILL_BIT];
      fill_release_q <= 2'(port_take & out_data_q[RSP_FILL_BIT]) + 2'(absorbing);
      merge_sat_q <= hit_pop & (saturated_q | saturated);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (hit_go) begin
        out_data_q <= {hit_item[ITEM_W-1:RSP_FILL_BIT], 1'b0, hit_item[RSP_FILL_BIT-1:0]};
      end else begin
        out_data_q <= {fill_head[ITEM_W-1:RSP_FILL_BIT], 1'b1, fill_head[RSP_FILL_BIT-1:0]};
      end
    end
    if (absorbing) begin
      merged_grants_q <= merged_grants;
    end
  end

  assign rsp_valid = out_valid_q;
  assign rsp_data = out_data_q;
  assign hit_release = hit_release_q;
  assign fill_release = fill_release_q;
  assign merge_sat = merge_sat_q;
  assign idle = ~hit_valid & ~fill_valid & ~out_valid_q & ~hit_release_q & ~|fill_release_q;

endmodule
