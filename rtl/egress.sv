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
  output logic [3:0]                   fill_release,   // fill entries given back, left or absorbed
  output logic                         merge_sat,
  output logic                         idle
);

  // An item is a response without its fill bit.
  localparam int ITEM_W = 63;
  localparam int HIT_DEPTH = 10;
  localparam int FILL_DEPTH = 12;
  localparam int HIT_COUNT_W = $clog2(HIT_DEPTH + 1);
  localparam int SUM_W = COUNT_W + $clog2(FILL_DEPTH);
  localparam int TALLY_W = $clog2(FILL_DEPTH + 1);

  logic                               out_valid_q;
  logic [63:0]                        out_data_q;
  logic                               merge_q;           // the head hit took over fills on the last edge
  logic                               merged_q;          // the head hit waits with its summed grants
  logic [COUNT_W-1:0]                 merged_grants_q;
  logic                               hit_release_q;
  logic [TALLY_W-1:0]                 fill_release_q;
  logic                               merge_sat_q;

  logic [SLICE_COUNT-1:0][ITEM_W-1:0] slice_item;
  logic [SLICE_COUNT-1:0]             hit_in;
  logic [SLICE_COUNT-1:0]             fill_in;
  logic                               hit_valid;
  logic [ITEM_W-1:0]                  hit_head;
  logic [HIT_COUNT_W-1:0]             hit_count;
  logic                               fill_valid;
  logic [ITEM_W-1:0]                  fill_head;
  logic                               absorb_enable;
  logic                               absorbing;
  logic [SUM_W-1:0]                   absorbed_grants;
  logic [TALLY_W-1:0]                 absorbed_count;
  logic [SUM_W:0]                     grant_total;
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
    .in_valid   (hit_in),
    .in_item    (slice_item),
    .head_valid (hit_valid),
    .head_item  (hit_head),
    .pop        (hit_pop),
    .count      (hit_count)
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
    .absorb_enable   (absorb_enable),
    .head_qid        (hit_head[RSP_QID_LSB +: QID_W]),
    .absorbing       (absorbing),
    .absorbed_grants (absorbed_grants),
    .absorbed_count  (absorbed_count),
    .head_valid      (fill_valid),
    .head_item       (fill_head),
    .pop             (fill_pop)
  );

  // MERGE
  // A head hit that finds fills of its queue takes them over and waits one cycle, in which their
  // grants are added to its own; it can leave at the end of that cycle.
  assign absorb_enable = hit_valid & ~merge_q & ~merged_q;
  assign grant_total = (SUM_W + 1)'(hit_head[RSP_GRANTS_LSB +: COUNT_W]) + (SUM_W + 1)'(absorbed_grants);
  assign saturated = grant_total > (SUM_W + 1)'(255);
  assign merged_grants = saturated ? '1 : grant_total[COUNT_W-1:0];

  always_comb begin
    hit_item = hit_head;
    if (merge_q) begin
      hit_item[RSP_GRANTS_LSB +: COUNT_W] = merged_grants;
    end else if (merged_q) begin
      hit_item[RSP_GRANTS_LSB +: COUNT_W] = merged_grants_q;
    end
  end

  // OUTPUT REGISTER
  // Fills wait while any hit does, so that none leaves ahead of a hit that may take it over.
  assign out_free = ~out_valid_q | rsp_ready;
  assign hit_go = hit_valid & ~absorbing;
  assign fill_go = ~hit_valid & fill_valid;
  assign hit_pop = out_free & hit_go;
  assign fill_pop = out_free & fill_go;
  assign load = hit_pop | fill_pop;
  assign port_take = out_valid_q & rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      merge_q <= 1'b0;
      merged_q <= 1'b0;
      hit_release_q <= 1'b0;
      fill_release_q <= '0;
      merge_sat_q <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~rsp_ready);
      merge_q <= absorbing;
      merged_q <= (merge_q | merged_q) & ~hit_pop;
      hit_release_q <= port_take & ~out_data_q[RSP_FILL_BIT];
      fill_release_q <= TALLY_W'(port_take & out_data_q[RSP_FILL_BIT]) + absorbed_count;
      merge_sat_q <= merge_q & saturated;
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
    if (merge_q) begin
      merged_grants_q <= merged_grants;
    end
  end

  assign rsp_valid = out_valid_q;
  assign rsp_data = out_data_q;
  assign hit_release = hit_release_q;
  assign fill_release = fill_release_q;
  assign merge_sat = merge_sat_q;
  assign idle = ~hit_valid & ~fill_valid & ~out_valid_q & ~merge_q & ~hit_release_q & ~|fill_release_q;

endmodule
