// Line bypass, update ALU, fill merge, fill response store and response register, at X and W.
module update
  import vqc_pkg::*;
#(
  parameter int FILL_RSP_DEPTH = 4,
  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W,
  localparam int RESPONSE_FREE_W = $clog2(FILL_RSP_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // D STAGE
  input  logic                  d_credit,
  input  logic                  d_enqueue,
  input  logic                  d_fill,
  input  logic                  d_evict,
  input  logic [QID_W-1:0]      d_qid,
  input  logic [SET_W-1:0]      d_set,
  input  logic [1:0]            d_way,
  input  logic                  d_hit,
  input  logic                  d_victim_valid,
  input  logic [OPERAND_W-1:0]  d_operand,
  input  logic [STATE_W-1:0]    d_line,

  // MISS AT X
  output logic                  miss_valid,
  output logic                  miss_enqueue,
  output logic [QID_W-1:0]      miss_qid,
  output logic [OPERAND_W-1:0]  miss_operand,

  // FILL AT X
  output logic                  fill_done,
  input  logic [STATE_W-1:0]    fill_record,
  input  logic [COUNT_W-1:0]    merge_count,
  input  logic [DEPTH_W-1:0]    merge_bytes,
  input  logic [POINTER_W-1:0]  merge_first,
  input  logic [POINTER_W-1:0]  merge_last,
  input  logic [CLASS_W-1:0]    merge_class,
  input  logic [CREDIT_W-1:0]   merge_credit,
  input  logic [COUNT_W-1:0]    merge_grants,

  // VICTIM AT X
  output logic                  victim_valid,
  output logic [STATE_W-1:0]    victim_line,

  // STATE WRITE AT W
  output logic                  write_enable,
  output logic [SET_W-1:0]      write_set,
  output logic [1:0]            write_way,
  output logic [STATE_W-1:0]    write_line,

  // RESPONSE
  output logic                  rsp_valid,
  output logic [63:0]           rsp_data,
  output logic                  rsp_no_hit,
  input  logic                  rsp_fill_credit,

  // FILL RESPONSE STORE
  output logic [RESPONSE_FREE_W-1:0] response_free,
  output logic                  response_empty,
  output logic                  response_late,

  // APPLIED ENQUEUES AT X
  output logic [COUNT_W-1:0]    enqueues_applied
);

  localparam int PKT_MAX = (1 << RSP_PKT_COUNT_W) - 1;

  logic                  x_credit;
  logic                  x_enqueue;
  logic                  x_fill;
  logic                  x_evict;
  logic [QID_W-1:0]      x_qid;
  logic [SET_W-1:0]      x_set;
  logic [1:0]            x_way;
  logic                  x_hit;
  logic                  x_victim_valid;
  logic [OPERAND_W-1:0]  x_operand;
  logic [STATE_W-1:0]    x_read;
  logic                  x_forward;
  logic                  x_write;

  logic                  w_write;
  logic [SET_W-1:0]      w_set;
  logic [1:0]            w_way;
  logic [STATE_W-1:0]    w_line;
  logic                  w1_write;
  logic [SET_W-1:0]      w1_set;
  logic [1:0]            w1_way;
  logic [STATE_W-1:0]    w1_line;

  logic                  match_w;
  logic                  match_w1;
  logic                  match_x;

  logic [STATE_W-1:0]    line;
  logic [CLASS_W-1:0]    enq_class;
  logic [LENGTH_W-1:0]   enq_length;
  logic [POINTER_W-1:0]  enq_pointer;
  logic [GRANT_W-1:0]    grant;
  logic [STATE_W-1:0]    updated;
  logic [STATE_W-1:0]    filled;
  logic [STATE_W-1:0]    result;
  logic [PKT_COUNT_W-1:0] line_pkt_count;
  logic [PKT_COUNT_W-1:0] record_pkt_count;
  logic [PKT_COUNT_W:0]   enqueue_pkt_sum;
  logic [PKT_COUNT_W:0]   fill_pkt_sum;

  logic                  credit_hit;
  logic [COUNT_W-1:0]    hit_grants;
  logic                  send;
  logic [QID_W-1:0]      send_qid;
  logic [COUNT_W-1:0]    send_grants;
  logic [CREDIT_W-1:0]   send_credit;
  logic [RSP_PKT_COUNT_W-1:0] send_pkt_count;

  // Packet counts above the response field's range show as its largest value.
  function automatic logic [RSP_PKT_COUNT_W-1:0] response_pkt_count(input logic [PKT_COUNT_W-1:0] count);
    if (count > PKT_COUNT_W'(PKT_MAX)) begin
      return RSP_PKT_COUNT_W'(PKT_MAX);
    end
    return count[RSP_PKT_COUNT_W-1:0];
  endfunction

  // BYPASS AT D
  // The read on the edge that ends T misses the write on that edge (now in W1) and the write
  // at the end of D (now in W); both are taken by line, the younger first.
  assign match_w = w_write && w_set == d_set && w_way == d_way;
  assign match_w1 = w1_write && w1_set == d_set && w1_way == d_way;
  assign x_write = ((x_credit || x_enqueue) && x_hit) || x_fill;
  assign match_x = x_write && x_set == d_set && x_way == d_way;

  // X REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_credit <= 1'b0;
      x_enqueue <= 1'b0;
      x_fill <= 1'b0;
      x_evict <= 1'b0;
    end else begin
      x_credit <= d_credit;
      x_enqueue <= d_enqueue;
      x_fill <= d_fill;
      x_evict <= d_evict;
    end
  end

  always_ff @(posedge clk) begin
    x_qid <= d_qid;
    x_set <= d_set;
    x_way <= d_way;
    x_hit <= d_hit;
    x_victim_valid <= d_victim_valid;
    x_operand <= d_operand;
    x_forward <= match_x;
    if (match_w) begin
      x_read <= w_line;
    end else if (match_w1) begin
      x_read <= w1_line;
    end else begin
      x_read <= d_line;
    end
  end

  // SAME-LINE FORWARD
  // The result of the operation just ahead on the same line comes from W, so back-to-back
  // updates to one queue close in one cycle.
  assign line = x_forward ? w_line : x_read;

  // UPDATE ALU
  assign enq_class = x_operand[0 +: CLASS_W];
  assign enq_length = x_operand[CLASS_W +: LENGTH_W];
  assign enq_pointer = x_operand[CLASS_W + LENGTH_W +: POINTER_W];
  assign grant = x_operand[0 +: GRANT_W];
  assign line_pkt_count = line[ST_PKT_COUNT_LSB +: PKT_COUNT_W];

  // The packet count holds at its largest value, so it reads 0 only before a queue's first
  // enqueue and a fill can set the head from the entry's first pointer alone.
  assign enqueue_pkt_sum = {1'b0, line_pkt_count} + 1'b1;

  always_comb begin
    updated = line;
    if (x_enqueue) begin
      updated[ST_CLASS_LSB +: CLASS_W] = enq_class;
      updated[ST_PKT_COUNT_LSB +: PKT_COUNT_W] = enqueue_pkt_sum[PKT_COUNT_W-1:0] | {PKT_COUNT_W{enqueue_pkt_sum[PKT_COUNT_W]}};
      updated[ST_DEPTH_LSB +: DEPTH_W] = line[ST_DEPTH_LSB +: DEPTH_W] + DEPTH_W'(enq_length);
      updated[ST_TAIL_LSB +: POINTER_W] = enq_pointer;
      if (line_pkt_count == '0) begin
        updated[ST_HEAD_LSB +: POINTER_W] = enq_pointer;
      end
    end else begin
      updated[ST_CREDIT_LSB +: CREDIT_W] = line[ST_CREDIT_LSB +: CREDIT_W]
                                         + {{(CREDIT_W - GRANT_W){grant[GRANT_W-1]}}, grant};
    end
  end

  // FILL MERGE
  // The fetched record takes the deltas that its miss entry gathered, in the order of the
  // stream: the head moves only when the fetched queue has never taken an enqueue.
  assign record_pkt_count = fill_record[ST_PKT_COUNT_LSB +: PKT_COUNT_W];
  assign fill_pkt_sum = {1'b0, record_pkt_count} + (PKT_COUNT_W + 1)'(merge_count);

  always_comb begin
    filled = fill_record;
    filled[ST_QID_LSB +: QID_W] = x_qid;
    filled[ST_PKT_COUNT_LSB +: PKT_COUNT_W] = fill_pkt_sum[PKT_COUNT_W-1:0] | {PKT_COUNT_W{fill_pkt_sum[PKT_COUNT_W]}};
    filled[ST_DEPTH_LSB +: DEPTH_W] = fill_record[ST_DEPTH_LSB +: DEPTH_W] + merge_bytes;
    filled[ST_CREDIT_LSB +: CREDIT_W] = fill_record[ST_CREDIT_LSB +: CREDIT_W] + merge_credit;
    if (merge_count != '0) begin
      filled[ST_CLASS_LSB +: CLASS_W] = merge_class;
      filled[ST_TAIL_LSB +: POINTER_W] = merge_last;
      if (record_pkt_count == '0) begin
        filled[ST_HEAD_LSB +: POINTER_W] = merge_first;
      end
    end
  end

  assign result = x_fill ? filled : updated;

  // MISS, FILL AND VICTIM
  assign miss_valid = (x_credit || x_enqueue) && !x_hit;
  assign miss_enqueue = x_enqueue;
  assign miss_qid = x_qid;
  assign miss_operand = x_operand;

  assign fill_done = x_fill;
  assign enqueues_applied = x_fill ? merge_count : COUNT_W'(x_enqueue && x_hit);

  assign victim_valid = (x_fill || x_evict) && x_victim_valid;
  assign victim_line = line;


  // W AND W1 REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_write <= 1'b0;
      w1_write <= 1'b0;
    end else begin
      w_write <= x_write;
      w1_write <= w_write;
    end
  end

  always_ff @(posedge clk) begin
    w_set <= x_set;
    w_way <= x_way;
    w_line <= result;
    w1_set <= w_set;
    w1_way <= w_way;
    w1_line <= w_line;
  end

  assign write_enable = w_write;
  assign write_set = w_set;
  assign write_way = w_way;
  assign write_line = w_line;

  // FILL RESPONSE STORE
  // A fill's response waits here; a credit hit at X takes over the waiting response of its
  // queue, and otherwise the oldest one leaves while the slice holds its fill credit.
  assign credit_hit = x_credit && x_hit;

  fill_response_store #(.DEPTH(FILL_RSP_DEPTH)) u_fill_response_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .clear           (clear),
    .x_credit_hit    (credit_hit),
    .x_fill          (x_fill),
    .x_qid           (x_qid),
    .fill_grants     (merge_grants),
    .fill_credit     (filled[ST_CREDIT_LSB +: CREDIT_W]),
    .fill_pkt_count  (response_pkt_count(filled[ST_PKT_COUNT_LSB +: PKT_COUNT_W])),
    .hit_grants      (hit_grants),
    .send            (send),
    .send_qid        (send_qid),
    .send_grants     (send_grants),
    .send_credit     (send_credit),
    .send_pkt_count  (send_pkt_count),
    .rsp_fill_credit (rsp_fill_credit),
    .late            (response_late),
    .free_count      (response_free),
    .empty           (response_empty)
  );

  // RESPONSE REGISTER
  // The hit takes its state from the ALU alone, since a fill is never a credit hit. The select
  // comes from flops, so the choice adds one mux after the ALU.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_no_hit <= 1'b0;
    end else begin
      rsp_valid <= credit_hit || send;
      rsp_no_hit <= x_credit && !x_hit;
    end
  end

  always_ff @(posedge clk) begin
    rsp_data[RSP_FILL_BIT] <= !credit_hit;
    if (credit_hit) begin
      rsp_data[RSP_QID_LSB +: QID_W] <= x_qid;
      rsp_data[RSP_GRANTS_LSB +: COUNT_W] <= hit_grants;
      rsp_data[RSP_CREDIT_LSB +: CREDIT_W] <= updated[ST_CREDIT_LSB +: CREDIT_W];
      rsp_data[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W] <= response_pkt_count(updated[ST_PKT_COUNT_LSB +: PKT_COUNT_W]);
    end else begin
      rsp_data[RSP_QID_LSB +: QID_W] <= send_qid;
      rsp_data[RSP_GRANTS_LSB +: COUNT_W] <= send_grants;
      rsp_data[RSP_CREDIT_LSB +: CREDIT_W] <= send_credit;
      rsp_data[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W] <= send_pkt_count;
    end
  end

endmodule
