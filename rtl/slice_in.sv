// Update input queues, flush walk and the arbiter that issues one operation per cycle at L.
module slice_in
  import vqc_pkg::*;
#(
  parameter int MISS_DEPTH = 24,
  parameter int ENQ_DEPTH = 8,
  parameter int CRD_DEPTH = 4,
  parameter int FILL_RSP_DEPTH = 4,
  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W,
  localparam int FREE_W = $clog2(MISS_DEPTH + 1),
  localparam int RESPONSE_FREE_W = $clog2(FILL_RSP_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // UPDATE LANES
  input  logic                  upd_enq_valid,
  input  logic [ENQ_LANE_W-1:0] upd_enq_data,
  output logic                  upd_enq_credit,
  input  logic                  upd_crd_valid,
  input  logic [CRD_LANE_W-1:0] upd_crd_data,
  output logic                  upd_crd_credit,
  output logic                  upd_crd_pause,

  // MISS QUEUE AND WRITEBACK PATH
  input  logic [FREE_W-1:0]     free_count,
  input  logic                  fill_ready,
  input  logic [QID_W-1:0]      fill_qid,
  input  logic [SET_W-1:0]      fill_set,
  input  logic                  writeback_room,
  input  logic                  missq_empty,
  input  logic                  writeback_idle,

  // FILL RESPONSE STORE
  input  logic [RESPONSE_FREE_W-1:0] response_free,
  input  logic                  response_empty,
  input  logic                  response_late,

  // MERGE LIMITS
  input  logic                  rsp_valid,
  input  logic                  rsp_fill,
  input  logic [COUNT_W-1:0]    rsp_grants,
  input  logic                  rsp_fill_credit,
  input  logic [COUNT_W-1:0]    enqueues_applied,

  // FLUSH
  input  logic                  ctl_flush,
  output logic [SET_W-1:0]      lookup_set,
  input  logic [WAY_COUNT-1:0]  lookup_valid,
  output logic                  flush_clear,
  output logic                  sts_idle,

  // ISSUE AT L
  output logic                  issue_credit,
  output logic                  issue_enqueue,
  output logic                  issue_fill,
  output logic                  issue_evict,
  output logic [QID_W-1:0]      issue_qid,
  output logic [SET_W-1:0]      issue_set,
  output logic [1:0]            issue_way,
  output logic [OPERAND_W-1:0]  issue_operand
);

  localparam int ENQ_PTR_W = $clog2(ENQ_DEPTH);
  localparam int CRD_PTR_W = $clog2(CRD_DEPTH);
  localparam int ENQ_ENTRY_W = QID_W + OPERAND_W;
  localparam int CRD_ENTRY_W = QID_W + GRANT_W;

  // Enqueues keep their free-entry margin over credits, so enqueue misses never block hit credits.
  localparam int CREDIT_RESERVE = 4;
  localparam int AGE_LIMIT = 8;
  localparam int AGE_W = $clog2(AGE_LIMIT + 1);
  // A count shows an issue from the second edge after it and its limit flag lags the count by
  // one edge, so three issues can follow a count of MERGE_LIMIT - 1, which reaches COUNT_MAX.
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;
  localparam int MERGE_LIMIT = COUNT_MAX - 2;

  logic [ENQ_ENTRY_W-1:0]    enq_store [ENQ_DEPTH];
  logic [ENQ_PTR_W-1:0]      enq_head;
  logic [ENQ_PTR_W-1:0]      enq_tail;
  logic [ENQ_PTR_W:0]        enq_count;
  logic [ENQ_ENTRY_W-1:0]    enq_entry;
  logic [CRD_ENTRY_W-1:0]    crd_store [CRD_DEPTH];
  logic [CRD_PTR_W-1:0]      crd_head;
  logic [CRD_PTR_W-1:0]      crd_tail;
  logic [CRD_PTR_W:0]        crd_count;
  logic [CRD_ENTRY_W-1:0]    crd_entry;
  logic                      enq_waiting;
  logic                      crd_waiting;

  logic [2:0]                update_stages;
  logic [3:0]                busy_stages;
  logic [1:0]                updates_in_flight;
  logic [2:0]                fill_stages;
  logic [1:0]                fills_in_flight;
  logic [AGE_W-1:0]          enq_age;
  logic [AGE_W-1:0]          fill_age;
  logic [AGE_W-1:0]          enq_age_next;
  logic [AGE_W-1:0]          fill_age_next;

  logic                      credit_ok;
  logic                      enqueue_ok;
  logic                      fill_ok;
  logic                      evict_ok;
  logic                      enqueue_aged;
  logic                      fill_aged;

  logic [COUNT_W-1:0]        grants_out;
  logic [COUNT_W-1:0]        grants_sent;
  logic [COUNT_W-1:0]        hit_grants;
  logic [COUNT_W-1:0]        grants_returned;
  logic                      grant_limit;
  logic [COUNT_W-1:0]        enqueues_out;
  logic [COUNT_W-1:0]        enqueues_done;
  logic                      enqueue_limit;

  logic                      flush_drain;
  logic                      flush_walk;
  logic                      drained;
  logic [1:0]                walk_way;
  logic [SET_W-1:0]          walk_set;

  // INPUT QUEUES
  // The lanes are written straight into the queues; the top sends only against a queue credit.
  always_ff @(posedge clk) begin
    if (upd_enq_valid) begin
      enq_store[enq_tail] <= {upd_enq_data[ENQ_QID_LSB +: QID_W], upd_enq_data[ENQ_CLASS_LSB +: OPERAND_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (upd_crd_valid) begin
      crd_store[crd_tail] <= {upd_crd_data[CRD_LANE_QID_LSB +: QID_W], upd_crd_data[CRD_LANE_GRANT_LSB +: GRANT_W]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      enq_head <= '0;
      enq_tail <= '0;
      enq_count <= '0;
      crd_head <= '0;
      crd_tail <= '0;
      crd_count <= '0;
    end else begin
      enq_tail <= enq_tail + ENQ_PTR_W'(upd_enq_valid);
      enq_head <= enq_head + ENQ_PTR_W'(issue_enqueue);
      enq_count <= enq_count + (ENQ_PTR_W+1)'(upd_enq_valid) - (ENQ_PTR_W+1)'(issue_enqueue);
      crd_tail <= crd_tail + CRD_PTR_W'(upd_crd_valid);
      crd_head <= crd_head + CRD_PTR_W'(issue_credit);
      crd_count <= crd_count + (CRD_PTR_W+1)'(upd_crd_valid) - (CRD_PTR_W+1)'(issue_credit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_enq_credit <= 1'b0;
      upd_crd_credit <= 1'b0;
    end else begin
      upd_enq_credit <= issue_enqueue;
      upd_crd_credit <= issue_credit;
    end
  end

  assign enq_entry = enq_store[enq_head];
  assign crd_entry = crd_store[crd_head];
  assign enq_waiting = enq_count != '0;
  assign crd_waiting = crd_count != '0;

  // OPERATIONS IN FLIGHT
  // Bit 0 is T, bit 1 D, bit 2 X and bit 3 W.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_stages <= '0;
      fill_stages <= '0;
      busy_stages <= '0;
    end else begin
      update_stages <= {update_stages[1:0], issue_credit | issue_enqueue};
      fill_stages <= {fill_stages[1:0], issue_fill};
      busy_stages <= {busy_stages[2:0], issue_credit | issue_enqueue | issue_fill | issue_evict};
    end
  end

  assign updates_in_flight = 2'(update_stages[0]) + 2'(update_stages[1]) + 2'(update_stages[2]);
  assign fills_in_flight = 2'(fill_stages[0]) + 2'(fill_stages[1]) + 2'(fill_stages[2]);

  // MERGE LIMITS
  // A grant counts until its response leaves for the top (a hit at W, a fill response when the
  // top returns the fill credit of its register), an enqueue until it reaches a line. Every merge
  // count sums a part of these, so holding issue at the limit keeps each within 8 bits. Fills are
  // never held, so the merged updates always drain.
  assign hit_grants = (rsp_valid && !rsp_fill) ? rsp_grants : '0;
  assign grants_returned = rsp_fill_credit ? grants_sent : '0;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      grants_out <= '0;
      grants_sent <= '0;
      grant_limit <= 1'b0;
      enqueues_out <= '0;
      enqueues_done <= '0;
      enqueue_limit <= 1'b0;
    end else begin
      grants_out <= grants_out + COUNT_W'(upd_crd_credit) - hit_grants - grants_returned;
      if (rsp_valid && rsp_fill) begin
        grants_sent <= rsp_grants;
      end
      grant_limit <= grants_out >= COUNT_W'(MERGE_LIMIT);
      enqueues_out <= enqueues_out + COUNT_W'(upd_enq_credit) - enqueues_done;
      enqueues_done <= enqueues_applied;
      enqueue_limit <= enqueues_out >= COUNT_W'(MERGE_LIMIT);
    end
  end

  // ISSUE CONDITIONS
  // Every update from T to X may still allocate a miss entry, and every fill from T to X a fill
  // response entry, so each one holds a free entry.
  assign credit_ok = crd_waiting
                   && !grant_limit
                   && free_count > FREE_W'(updates_in_flight);
  assign enqueue_ok = enq_waiting
                    && !enqueue_limit
                    && free_count > FREE_W'(updates_in_flight) + FREE_W'(CREDIT_RESERVE);
  assign fill_ok = fill_ready
                 && writeback_room
                 && response_free > RESPONSE_FREE_W'(fills_in_flight);
  assign evict_ok = flush_walk
                  && lookup_valid != '0
                  && writeback_room;

  // AGE BOUND
  // Only cycles in which the operation could have issued count. An operation that has just
  // become ready after a wait for miss entries or writeback room would otherwise ask for a
  // credit cycle at once.
  always_comb begin
    enq_age_next = enq_age;
    if (!enq_waiting || issue_enqueue) begin
      enq_age_next = '0;
    end else if (enqueue_ok && enq_age != AGE_W'(AGE_LIMIT)) begin
      enq_age_next = enq_age + 1'b1;
    end
  end

  always_comb begin
    fill_age_next = fill_age;
    if (!fill_ready || issue_fill) begin
      fill_age_next = '0;
    end else if (fill_ok && fill_age != AGE_W'(AGE_LIMIT)) begin
      fill_age_next = fill_age + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      enq_age <= '0;
      fill_age <= '0;
    end else begin
      enq_age <= enq_age_next;
      fill_age <= fill_age_next;
    end
  end

  assign enqueue_aged = enqueue_ok && enq_age == AGE_W'(AGE_LIMIT);
  assign fill_aged = fill_ok && fill_age == AGE_W'(AGE_LIMIT);

  // PAUSE REQUEST
  // Credits always go first, so an aged operation asks the top for an empty credit cycle and
  // holds the request until it issues. A late fill response in the store asks alike.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      upd_crd_pause <= 1'b0;
    end else begin
      upd_crd_pause <= enq_age_next == AGE_W'(AGE_LIMIT)
                    || fill_age_next == AGE_W'(AGE_LIMIT)
                    || response_late;
    end
  end

  // ARBITER
  always_comb begin
    issue_credit = 1'b0;
    issue_enqueue = 1'b0;
    issue_fill = 1'b0;
    issue_evict = 1'b0;
    if (credit_ok) begin
      issue_credit = 1'b1;
    end else if (fill_aged) begin
      issue_fill = 1'b1;
    end else if (enqueue_aged) begin
      issue_enqueue = 1'b1;
    end else if (fill_ok) begin
      issue_fill = 1'b1;
    end else if (enqueue_ok) begin
      issue_enqueue = 1'b1;
    end else begin
      issue_evict = evict_ok;
    end
  end

  always_comb begin
    issue_qid = crd_entry[CRD_ENTRY_W-1 -: QID_W];
    issue_set = queue_set(crd_entry[CRD_ENTRY_W-1 -: QID_W]);
    issue_operand = OPERAND_W'(crd_entry[GRANT_W-1:0]);
    if (issue_fill) begin
      issue_qid = fill_qid;
      issue_set = fill_set;
    end else if (issue_enqueue) begin
      issue_qid = enq_entry[ENQ_ENTRY_W-1 -: QID_W];
      issue_set = queue_set(enq_entry[ENQ_ENTRY_W-1 -: QID_W]);
      issue_operand = enq_entry[OPERAND_W-1:0];
    end else if (issue_evict) begin
      issue_set = walk_set;
    end
  end

  assign issue_way = walk_way;

  // FLUSH WALK
  // After the flush request everything ahead of the walk drains; the walk then evicts the valid
  // ways of one set per step, lowest way first, and moves on when the set has none left.
  assign drained = !enq_waiting
                && !crd_waiting
                && busy_stages == '0
                && missq_empty;

  always_comb begin
    walk_way = 2'd3;
    for (int way = WAY_COUNT - 1; way >= 0; way--) begin
      if (lookup_valid[way]) begin
        walk_way = 2'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      flush_drain <= 1'b0;
      flush_walk <= 1'b0;
      walk_set <= '0;
    end else begin
      if (ctl_flush && !flush_walk) begin
        flush_drain <= 1'b1;
      end else if (flush_drain && drained) begin
        flush_drain <= 1'b0;
        flush_walk <= 1'b1;
      end else if (flush_walk && lookup_valid == '0) begin
        walk_set <= walk_set + 1'b1;
        if (walk_set == '1) begin
          flush_walk <= 1'b0;
        end
      end
    end
  end

  assign flush_clear = flush_walk && lookup_valid == '0 && walk_set == '1;

  // The tag block reads one set of valid bits: the walk's set during a flush, else the set of
  // the next fill, whose victim it picks.
  assign lookup_set = flush_walk ? walk_set : fill_set;

  // IDLE STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_idle <= 1'b0;
    end else begin
      sts_idle <= !ctl_flush
               && !flush_drain
               && !flush_walk
               && !enq_waiting
               && !crd_waiting
               && busy_stages == '0
               && missq_empty
               && response_empty
               && writeback_idle;
    end
  end

  // CHECKS
  // The checks wait for the first reset.
  logic checks_on;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   int'(grants_out) + int'(upd_crd_credit) >= int'(hit_grants) + int'(grants_returned)
                   && int'(grants_out) + int'(upd_crd_credit) <= COUNT_MAX)
    else $error("grant count out of range");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   int'(enqueues_out) + int'(upd_enq_credit) >= int'(enqueues_done)
                   && int'(enqueues_out) + int'(upd_enq_credit) <= COUNT_MAX)
    else $error("enqueue count out of range");

endmodule
