// Response port: per-slice queues merged round robin, hits ahead of fills, into the output register.
module egress
  import vqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SLICE_COUNT-1:0]      slice_rsp_valid,
  input  logic [SLICE_COUNT-1:0][63:0] slice_rsp_data,
  output logic [SLICE_COUNT-1:0]      rsp_hit_credit,
  output logic [SLICE_COUNT-1:0]      rsp_fill_credit,
  output logic                        rsp_valid,
  input  logic                        rsp_ready,
  output logic [63:0]                 rsp_data,
  output logic                        merge_sat,
  output logic                        idle
);

  logic                               out_valid_q;
  logic [63:0]                        out_data_q;

  logic [SLICE_COUNT-1:0]             hit_ready;
  logic [SLICE_COUNT-1:0][62:0]       hit_head;
  logic [SLICE_COUNT-1:0]             fill_ready;
  logic [SLICE_COUNT-1:0]             fill_blocked;
  logic [SLICE_COUNT-1:0][62:0]       fill_head;
  logic [SLICE_COUNT-1:0]             queue_merge_sat;
  logic [SLICE_COUNT-1:0]             queue_idle;
  logic [SLICE_COUNT-1:0]             hit_grant;
  logic [SLICE_COUNT-1:0]             fill_grant;
  logic [1:0]                         hit_index;
  logic [1:0]                         fill_index;
  logic [SLICE_COUNT-1:0]             hit_pop;
  logic [SLICE_COUNT-1:0]             fill_pop;
  logic                               hit_any;
  logic                               fill_go;
  logic                               out_free;
  logic                               load;
  logic [62:0]                        item;

  // QUEUES
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_slice
    egress_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .in_valid     (slice_rsp_valid[s]),
      .in_data      (slice_rsp_data[s]),
      .hit_ready    (hit_ready[s]),
      .hit_head     (hit_head[s]),
      .hit_pop      (hit_pop[s]),
      .fill_ready   (fill_ready[s]),
      .fill_blocked (fill_blocked[s]),
      .fill_head    (fill_head[s]),
      .fill_pop     (fill_pop[s]),
      .hit_credit   (rsp_hit_credit[s]),
      .fill_credit  (rsp_fill_credit[s]),
      .merge_sat    (queue_merge_sat[s]),
      .idle         (queue_idle[s])
    );
  end

  // MERGE
  slice_round_robin u_hit_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (hit_ready),
    .advance     (|hit_pop),
    .grant       (hit_grant),
    .grant_index (hit_index)
  );

  slice_round_robin u_fill_arbiter (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fill_ready),
    .advance     (|fill_pop),
    .grant       (fill_grant),
    .grant_index (fill_index)
  );

  // A fill that a hit absorbs on this edge may not leave as well; the slot then stays empty.
  assign hit_any = |hit_ready;
  assign fill_go = |fill_grant & ~fill_blocked[fill_index];
  assign out_free = ~out_valid_q | rsp_ready;
  assign load = out_free & (hit_any | fill_go);
  assign hit_pop = {SLICE_COUNT{out_free}} & hit_grant;
  assign fill_pop = {SLICE_COUNT{out_free & ~hit_any & fill_go}} & fill_grant;
  assign item = hit_any ? hit_head[hit_index] : fill_head[fill_index];

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~rsp_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      out_data_q <= {item[62:RSP_FILL_BIT], ~hit_any, item[RSP_FILL_BIT-1:0]};
    end
  end

  assign rsp_valid = out_valid_q;
  assign rsp_data = out_data_q;
  assign merge_sat = |queue_merge_sat;
  assign idle = &queue_idle & ~out_valid_q;

endmodule
