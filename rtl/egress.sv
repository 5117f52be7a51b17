// Response port: the shared hit response queue and one fill response register per slice, with take-over on arrival, hits first.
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
  output logic                         hit_release,      // a hit response left the port
  output logic [SLICE_COUNT-1:0]       rsp_fill_credit,  // the slice's fill register was emptied
  output logic [SLICE_COUNT-1:0]       fill_late,        // the register has held its response FILL_LATE cycles
  output logic                         idle
);

  // An item is a response without its fill bit.
  localparam int ITEM_W = 63;
  localparam int HIT_DEPTH = 10;
  localparam int AGE_W = $clog2(FILL_LATE);

  logic                                out_valid_q;
  logic [63:0]                         out_data_q;
  logic                                hit_release_q;
  logic [SLICE_COUNT-1:0]              fill_valid_q;
  logic [SLICE_COUNT-1:0][ITEM_W-1:0]  fill_item_q;
  logic [SLICE_COUNT-1:0][AGE_W-1:0]   fill_age_q;
  logic [SLICE_COUNT-1:0]              fill_credit_q;
  logic [SLICE_COUNT-1:0]              fill_late_q;

  logic [SLICE_COUNT-1:0][ITEM_W-1:0]  slice_item;
  logic [SLICE_COUNT-1:0]              hit_in;
  logic [SLICE_COUNT-1:0]              fill_in;
  logic [SLICE_COUNT-1:0]              same_queue;
  logic [SLICE_COUNT-1:0]              matching;
  logic [SLICE_COUNT-1:0]              take_over;
  (* keep *) logic [SLICE_COUNT-1:0][COUNT_W:0] grant_sum;  // whole sum before the choice by out_free
  logic [SLICE_COUNT-1:0][COUNT_W-1:0] own_grants;
  logic [SLICE_COUNT-1:0][COUNT_W-1:0] grants_if_free;
  logic [SLICE_COUNT-1:0][COUNT_W-1:0] grants_if_held;
  logic [SLICE_COUNT-1:0]              turn_next;   // leaves if the output register is free
  logic [SLICE_COUNT-1:0][ITEM_W-1:0]  hit_item;
  logic                                hit_valid;
  logic [ITEM_W-1:0]                   hit_head;
  logic                                out_free;
  logic                                hit_pop;
  logic                                turn_advance;
  logic [SLICE_COUNT-1:0]              turn_grant;
  logic [1:0]                          turn_index;
  logic [SLICE_COUNT-1:0]              fill_leave;
  logic [SLICE_COUNT-1:0]              fill_valid_next;
  logic [SLICE_COUNT-1:0][AGE_W-1:0]   fill_age_next;
  logic [SLICE_COUNT-1:0]              fill_late_next;
  logic                                load;
  logic                                port_take;

  // ARRIVALS
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_arrival
    assign slice_item[s] = {slice_rsp_data[s][63:RSP_FILL_BIT+1], slice_rsp_data[s][RSP_FILL_BIT-1:0]};
    assign hit_in[s] = slice_rsp_valid[s] & ~slice_rsp_data[s][RSP_FILL_BIT];
    assign fill_in[s] = slice_rsp_valid[s] & slice_rsp_data[s][RSP_FILL_BIT];
  end

  // TAKE-OVER
  // A hit that arrives while its slice's fill register holds a response of its queue is the newer
  // of the two, so it takes the response over: it enters the hit queue with the grants of both,
  // and the register is emptied on the same edge. The slice's merge limits keep the sum within 8
  // bits. A register that moves to the output register on this edge is shown already and stays
  // ahead of the hit.
  // The grants are chosen for both states of the output register and picked by out_free last,
  // so that rsp_ready meets one multiplexer before the hit queue. The sum is kept whole, because
  // synthesis otherwise folds the choice into the adder's inputs and puts rsp_ready ahead of the
  // carry chain.
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_take_over
    assign same_queue[s] = slice_item[s][RSP_QID_LSB +: QID_W] == fill_item_q[s][RSP_QID_LSB +: QID_W];
    assign matching[s] = hit_in[s] & fill_valid_q[s] & same_queue[s];
    assign take_over[s] = matching[s] & ~(turn_next[s] & out_free);
    assign grant_sum[s] = (COUNT_W + 1)'(slice_item[s][RSP_GRANTS_LSB +: COUNT_W])
                        + (COUNT_W + 1)'(fill_item_q[s][RSP_GRANTS_LSB +: COUNT_W]);
    assign own_grants[s] = slice_item[s][RSP_GRANTS_LSB +: COUNT_W];
    assign grants_if_free[s] = matching[s] & ~turn_next[s] ? grant_sum[s][COUNT_W-1:0] : own_grants[s];
    assign grants_if_held[s] = matching[s] ? grant_sum[s][COUNT_W-1:0] : own_grants[s];

    always_comb begin
      hit_item[s] = slice_item[s];
      hit_item[s][RSP_GRANTS_LSB +: COUNT_W] = out_free ? grants_if_free[s] : grants_if_held[s];
    end
  end

  // HIT QUEUE
  egress_hit_queue #(
    .DEPTH  (HIT_DEPTH),
    .ITEM_W (ITEM_W)
  ) u_hit_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (hit_in),
    .in_item    (hit_item),
    .head_valid (hit_valid),
    .head_item  (hit_head),
    .pop        (hit_pop)
  );

  // OUTPUT CHOICE
  // The head hit goes first. With no hit waiting, the fill registers take turns.
  assign out_free = ~out_valid_q | rsp_ready;
  assign hit_pop = out_free & hit_valid;
  assign turn_advance = out_free & ~hit_valid & |fill_valid_q;

  slice_round_robin u_fill_turn (
    .clk         (clk),
    .rst_n       (rst_n),
    .request     (fill_valid_q),
    .advance     (turn_advance),
    .grant       (turn_grant),
    .grant_index (turn_index)
  );

  assign turn_next = turn_grant & {SLICE_COUNT{~hit_valid}};
  assign fill_leave = turn_next & {SLICE_COUNT{out_free}};
  assign load = out_free & (hit_valid | |fill_valid_q);
  assign port_take = out_valid_q & rsp_ready;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      hit_release_q <= 1'b0;
    end else begin
      out_valid_q <= load | (out_valid_q & ~rsp_ready);
      hit_release_q <= port_take & ~out_data_q[RSP_FILL_BIT];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (hit_valid) begin
        out_data_q <= {hit_head[ITEM_W-1:RSP_FILL_BIT], 1'b0, hit_head[RSP_FILL_BIT-1:0]};
      end else begin
        out_data_q <= {fill_item_q[turn_index][ITEM_W-1:RSP_FILL_BIT], 1'b1, fill_item_q[turn_index][RSP_FILL_BIT-1:0]};
      end
    end
  end

  // FILL REGISTERS
  // A slice sends a fill response only with its credit, which comes back in the cycle after its
  // register was emptied, by the output register or a take-over, so a response never arrives at a
  // full register.
  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_fill
    assign fill_valid_next[s] = fill_in[s] | (fill_valid_q[s] & ~fill_leave[s] & ~take_over[s]);
    assign fill_age_next[s] = fill_in[s] ? '0
                            : fill_age_q[s] == AGE_W'(FILL_LATE - 1) ? fill_age_q[s]
                            : fill_age_q[s] + AGE_W'(1);
    assign fill_late_next[s] = fill_valid_next[s] && fill_age_next[s] == AGE_W'(FILL_LATE - 1);

    always_ff @(posedge clk) begin
      if (fill_in[s]) begin
        fill_item_q[s] <= slice_item[s];
      end
      fill_age_q[s] <= fill_age_next[s];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= '0;
      fill_credit_q <= '0;
      fill_late_q <= '0;
    end else begin
      fill_valid_q <= fill_valid_next;
      fill_credit_q <= fill_leave | take_over;
      fill_late_q <= fill_late_next;
    end
  end

  assign rsp_valid = out_valid_q;
  assign rsp_data = out_data_q;
  assign hit_release = hit_release_q;
  assign rsp_fill_credit = fill_credit_q;
  assign fill_late = fill_late_q;
  assign idle = ~hit_valid & ~|fill_valid_q & ~out_valid_q & ~hit_release_q & ~|fill_credit_q;

  // CHECKS
  // The checks wait for the first reset, since the registers hold anything before it.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) (fill_in & fill_valid_q) == '0)
    else $error("fill response sent into a full register");

  for (genvar s = 0; s < SLICE_COUNT; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on) !(matching[s] && grant_sum[s][COUNT_W]))
      else $error("take-over grants past their limit");
  end

endmodule
