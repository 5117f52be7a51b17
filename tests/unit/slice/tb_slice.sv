// Slice bench: vqc_slice against the record port, the response side and a model of the queues.
module tb_slice;
  import vqc_pkg::*;
  import fill_store_model_pkg::*;

  parameter int MISS_DEPTH = 32;
  parameter int FILL_RSP_DEPTH = 4;
  parameter int PENDING_AHEAD = 2;
  parameter int FILL_DEPTH = 4;

  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W;
  localparam int MERGE_LIMIT = 253;

  typedef struct {
    bit                    fill;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
    longint                cycle;
  } answer_t;

  typedef struct {
    logic [QID_W-1:0]      qid;
    logic [RECORD_W-1:0]   record;
  } write_t;

  typedef struct {
    longint                cycle;
    bit                    credit_hit;
    bit                    fill;
    logic [QID_W-1:0]      qid;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
  } x_op_t;

  typedef struct {
    logic [QID_W-1:0]      qid;
    logic [OPERAND_W-1:0]  operand;
  } lane_update_t;

  typedef struct {
    logic [ENTRY_W-1:0]    entry;
    logic [QID_W-1:0]      qid;
    logic [RECORD_W-1:0]   record;
    longint                due;
  } read_t;

  // DUT SIGNALS
  logic                    clk = 1'b0;
  logic                    rst_n;
  logic                    cfg_rst_n;
  logic [SLICE_CHAINS-1:0] scan_out;
  logic                    upd_enq_valid;
  logic [ENQ_LANE_W-1:0]   upd_enq_data;
  logic                    upd_enq_credit;
  logic                    upd_crd_valid;
  logic [CRD_LANE_W-1:0]   upd_crd_data;
  logic                    upd_crd_credit;
  logic                    upd_crd_pause;
  logic                    rsp_valid;
  logic [63:0]             rsp_data;
  logic                    rsp_no_hit;
  logic                    rsp_fill_credit;
  logic                    rreq_valid;
  logic [QID_W-1:0]        rreq_qid;
  logic [ENTRY_W-1:0]      rreq_entry;
  logic                    rreq_ready;
  logic                    rret_valid;
  logic [RECORD_W-1:0]     rret_data;
  logic [ENTRY_W-1:0]      rret_entry;
  logic                    rret_notify_valid;
  logic [ENTRY_W-1:0]      rret_notify_entry;
  logic                    rret_pull_valid;
  logic [ENTRY_W-1:0]      rret_pull_entry;
  logic                    rret_pull_ready;
  logic                    wb_valid;
  logic [RECORD_W-1:0]     wb_data;
  logic                    wb_ready;
  logic                    wb_head_valid;
  logic [QID_W-1:0]        wb_head_qid;
  logic                    wb_head_ready;
  logic                    wb_ack;
  logic                    cbus_we;
  logic [7:0]              cbus_addr;
  logic [7:0]              cbus_wdata;
  logic [7:0]              cbus_rdata;
  logic                    ctl_flush;
  logic                    sts_idle;
  logic                    sts_overflow;
  logic                    bist_sel;
  logic                    bist_start;
  logic                    bist_abort;
  logic                    bist_done;
  logic [7:0]              bist_fail;

  // BENCH STATE
  int                      passed;
  int                      failed;
  longint                  cycle;
  int                      enq_credits;
  int                      crd_credits;
  int                      notify_percent;         // chance that a returned record is announced in a cycle
  int                      pull_ready_percent;
  int                      pull_latency_min;       // cycles from an accepted pull to its record
  int                      pull_latency_max;
  bit                      hold_pulls;             // rret_pull_ready held low
  bit                      hold_records;           // pulled records held at the top
  int                      ready_percent;
  int                      read_latency_min;
  int                      read_latency_max;
  int                      write_latency;
  bit                      hold_returns;
  logic [STATE_W-1:0]      mask [8];
  logic [CREDIT_W-1:0]     base [8];
  logic [STATE_W-1:0]      golden [logic [QID_W-1:0]];
  logic [RECORD_W-1:0]     memory [logic [QID_W-1:0]];
  int                      unanswered [logic [QID_W-1:0]];
  answer_t                 answers [logic [QID_W-1:0]][$];
  longint                  no_hit_cycles [$];
  x_op_t                   x_ops [$];
  fill_store_model         store;
  bit [2:0]                fill_stages;
  bit                      fill_register_busy;
  longint                  fill_register_release;
  bit                      hold_fill_credit;
  int                      fill_hold_min;
  int                      fill_hold_max;
  int                      store_full_held;
  int                      late_seen;
  int                      taken_at_send;
  int                      decoy_index;
  longint                  fill_issue_cycle [logic [QID_W-1:0]];
  longint                  credit_issue_cycle [logic [QID_W-1:0]];
  logic [63:0]             responses_of [logic [QID_W-1:0]][$];
  write_t                  expected_writes [$];
  int                      writes_pending [logic [QID_W-1:0]];
  read_t                   reads [$];              // reads at the record memory
  read_t                   buffered [$];           // returned and announced, not yet pulled
  read_t                   pulled [$];             // pulled, record not yet sent
  bit [31:0]               model_returned;         // the slice's returned flags as predicted
  bit                      model_pull_valid;
  logic [ENTRY_W-1:0]      model_pull_entry;
  int                      model_reserved;         // fill buffer places held by pulls
  int                      pulls_open;             // accepted pulls whose fills have not reached X
  int                      pulls_open_max;
  int                      notify_with_pull_seen;  // a notification and an accepted pull of another entry in one cycle
  bit                      entry_busy [32];
  logic [RECORD_W-1:0]     written_records [$];
  logic [QID_W-1:0]        addresses [$];
  int                      write_wait;
  int                      heads_ahead;
  bit                      ack_due;
  bit                      line_valid [64][4];
  logic [QID_W-1:0]        line_qid [64][4];
  logic [3:0][1:0]         lru [64];   // ways by last use, [0] the oldest
  logic [SET_W-1:0]        touch_set [$];
  logic [1:0]              touch_way [$];
  longint                  touch_cycle [$];
  bit                      touch_fill [$];
  longint                  last_fill_cycle;
  logic [QID_W-1:0]        last_victim;
  bit                      last_victim_valid;
  longint                  victim_ack_cycle [logic [QID_W-1:0]];
  int                      victim_in_flight_seen;
  int                      victim_miss_seen [5];
  int                      held_refetch_seen;
  int                      responses_seen;
  int                      writes_seen;
  int                      model_grants;           // grants not answered beyond the slice
  int                      model_grants_sent;      // grants of the fill response at the top
  int                      model_enqueues;         // enqueues not applied to a line
  int                      model_enqueues_done;
  int                      model_grant_peak;
  int                      model_enqueue_peak;
  bit                      grant_held;
  bit                      enqueue_held;
  int                      enqueues_merged [logic [QID_W-1:0]];
  int                      enqueues_applied_at [longint];
  int                      overflow_seen;
  bit                      lanes_paused;
  event                    reset_test;
  longint                  credit_lane_cycles [$];
  int                      hit_latency_max;
  int                      requests_seen;
  int                      credit_delay_max;
  int                      lane_enqueues;
  int                      lane_credits;
  int                      enq_wait;               // cycles in which the head enqueue could have issued
  int                      fill_wait;
  bit [2:0]                update_stages;
  bit [2:0]                issue_fill_stages;
  int                      store_size;             // entries waiting in the store in this cycle
  bit                      pause_aged;             // aged term of the pause request expected in this cycle
  bit                      pause_aged_next;
  bit                      pause_grants;           // the bench, as the top, answers pause requests
  longint                  pause_lag;              // cycles from a pause request seen to the empty lane cycle
  longint                  last_gap_request;
  longint                  gap_cycles [$];         // credit lane cycles left empty for a pause request
  bit                      stream_on;
  lane_update_t            sent_enqueues [$];      // updates on the lanes, in the order sent
  lane_update_t            sent_credits [$];
  logic [QID_W-1:0]        stream_queue;
  logic [QID_W-1:0]        stream_inject [$];

  always #5 clk = ~clk;

  // A bench that hangs fails.
  initial begin
    #20000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_slice timed out");
  end

  vqc_slice #(.MISS_DEPTH(MISS_DEPTH), .FILL_DEPTH(FILL_DEPTH), .PENDING_AHEAD(PENDING_AHEAD),
             .FILL_RSP_DEPTH(FILL_RSP_DEPTH)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out),
    .upd_enq_valid  (upd_enq_valid),
    .upd_enq_data   (upd_enq_data),
    .upd_enq_credit (upd_enq_credit),
    .upd_crd_valid  (upd_crd_valid),
    .upd_crd_data   (upd_crd_data),
    .upd_crd_credit (upd_crd_credit),
    .upd_crd_pause  (upd_crd_pause),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .rsp_no_hit     (rsp_no_hit),
    .rsp_fill_credit (rsp_fill_credit),
    .rreq_valid     (rreq_valid),
    .rreq_qid       (rreq_qid),
    .rreq_entry     (rreq_entry),
    .rreq_ready     (rreq_ready),
    .rret_valid     (rret_valid),
    .rret_data      (rret_data),
    .rret_entry     (rret_entry),
    .rret_notify_valid (rret_notify_valid),
    .rret_notify_entry (rret_notify_entry),
    .rret_pull_valid (rret_pull_valid),
    .rret_pull_entry (rret_pull_entry),
    .rret_pull_ready (rret_pull_ready),
    .wb_valid       (wb_valid),
    .wb_data        (wb_data),
    .wb_ready       (wb_ready),
    .wb_head_valid  (wb_head_valid),
    .wb_head_qid    (wb_head_qid),
    .wb_head_ready  (wb_head_ready),
    .wb_ack         (wb_ack),
    .cbus_we        (cbus_we),
    .cbus_addr      (cbus_addr),
    .cbus_wdata     (cbus_wdata),
    .cbus_rdata     (cbus_rdata),
    .ctl_flush      (ctl_flush),
    .sts_idle       (sts_idle),
    .sts_overflow   (sts_overflow),
    .bist_sel       (bist_sel),
    .bist_start     (bist_start),
    .bist_abort     (bist_abort),
    .bist_done      (bist_done),
    .bist_fail      (bist_fail)
  );

  // CHECKS
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20) begin
        $display("FAIL cycle %0d: %s", cycle, what);
      end
    end
  endtask

  // CODEC MODEL
  // Packing and unpacking as the interface note defines them, under the bench's own masks.
  function automatic logic [RECORD_W-1:0] pack(input logic [STATE_W-1:0] state);
    logic [STATE_W-1:0] line;
    logic [CREDIT_W-1:0] delta;
    logic [PAYLOAD_W-1:0] payload;
    int format;
    int bit_count;
    line = state;
    line[ST_QID_LSB +: QID_W] = '0;
    delta = line[ST_CREDIT_LSB +: CREDIT_W] - base[line[ST_CLASS_LSB +: CLASS_W]];
    line[ST_CREDIT_LSB +: CREDIT_W] = {delta[CREDIT_W-2:0], 1'b0} ^ {CREDIT_W{delta[CREDIT_W-1]}};
    format = 7;
    for (int f = 6; f >= 0; f--) begin
      if ((line & ~mask[f]) == '0) begin
        format = f;
      end
    end
    payload = '0;
    bit_count = 0;
    for (int position = 0; position < STATE_W; position++) begin
      if (mask[format][position] && bit_count < PAYLOAD_W) begin
        payload[bit_count] = line[position];
        bit_count++;
      end
    end
    return {3'(format), payload};
  endfunction

  function automatic logic [STATE_W-1:0] unpack(input logic [RECORD_W-1:0] record,
                                                input logic [QID_W-1:0] qid);
    logic [STATE_W-1:0] line;
    logic [CREDIT_W-1:0] zigzag;
    int format;
    int bit_count;
    format = int'(record[REC_FORMAT_LSB +: FORMAT_W]);
    line = '0;
    bit_count = 0;
    for (int position = 0; position < STATE_W; position++) begin
      if (mask[format][position] && bit_count < PAYLOAD_W) begin
        line[position] = record[bit_count];
        bit_count++;
      end
    end
    zigzag = line[ST_CREDIT_LSB +: CREDIT_W];
    line[ST_CREDIT_LSB +: CREDIT_W] = ((zigzag >> 1) ^ {CREDIT_W{zigzag[0]}})
                                    + base[line[ST_CLASS_LSB +: CLASS_W]];
    line[ST_QID_LSB +: QID_W] = qid;
    return line;
  endfunction

  // QUEUE IDS
  // The upper bits are folded back into the low byte so that the hash lands on the wanted set.
  function automatic logic [QID_W-1:0] queue_in_set(input int set, input int index);
    logic [8:0] upper;
    logic [7:0] low;
    upper = 9'(index);
    low = {6'(set), 2'b00} ^ upper[7:0] ^ {7'd0, upper[8]};
    return {upper, low};
  endfunction

  function automatic logic [STATE_W-1:0] state_of(input logic [QID_W-1:0] qid);
    if (golden.exists(qid)) begin
      return golden[qid];
    end
    return unpack(memory.exists(qid) ? memory[qid] : '0, qid);
  endfunction

  function automatic int response_count(input logic [QID_W-1:0] qid);
    return responses_of.exists(qid) ? responses_of[qid].size() : 0;
  endfunction

  function automatic logic [13:0] saturated(input logic [PKT_COUNT_W-1:0] count);
    return count > 18'd16383 ? 14'h3fff : count[13:0];
  endfunction

  function automatic bit resident(input logic [QID_W-1:0] qid, output int way);
    int set;
    set = int'(queue_set(qid));
    for (int w = 0; w < 4; w++) begin
      if (line_valid[set][w] && line_qid[set][w] == qid) begin
        way = w;
        return 1'b1;
      end
    end
    way = 0;
    return 1'b0;
  endfunction

  localparam logic [3:0][1:0] LRU_START = {2'd3, 2'd2, 2'd1, 2'd0};

  // A used way moves to the newest place, and each way used after it moves one place down.
  function automatic logic [3:0][1:0] lru_touch(input logic [3:0][1:0] order, input int way);
    logic [3:0][1:0] result;
    int place;
    place = 0;
    for (int index = 0; index < 4; index++) begin
      if (int'(order[index]) != way) begin
        result[place] = order[index];
        place++;
      end
    end
    result[3] = 2'(way);
    return result;
  endfunction

  // Uses of a set are kept in issue order. The order in lru holds those issued three or more
  // cycles ago. A fill's victim also counts the fills of the last two cycles, but not their hits.
  function automatic void commit_uses();
    while (touch_cycle.size() > 0 && touch_cycle[0] <= cycle - 3) begin
      lru[touch_set[0]] = lru_touch(lru[touch_set[0]], int'(touch_way[0]));
      void'(touch_set.pop_front());
      void'(touch_way.pop_front());
      void'(touch_cycle.pop_front());
      void'(touch_fill.pop_front());
    end
  endfunction

  function automatic logic [3:0][1:0] use_order(int set, bit fills_only);
    logic [3:0][1:0] order;
    order = lru[set];
    foreach (touch_set[index])
      if (int'(touch_set[index]) == set && (touch_fill[index] || !fills_only))
        order = lru_touch(order, int'(touch_way[index]));
    return order;
  endfunction

  function automatic void add_use(logic [SET_W-1:0] set, int way, bit fill);
    touch_set.push_back(set);
    touch_way.push_back(2'(way));
    touch_cycle.push_back(cycle);
    touch_fill.push_back(fill);
  endfunction

  // MODEL AT L
  // Updates are applied in the order in which the arbiter issues them; the bench mirrors the
  // tags, valid bits and LRU order to know which updates hit and which line each fill evicts.
  always @(posedge clk) begin
    if (rst_n && !bist_sel) begin
      int way;
      bit hit;
      logic [STATE_W-1:0] line;
      logic [QID_W-1:0] qid;
      qid = u_dut.issue_qid;
      commit_uses();

      if (u_dut.issue_fill) begin
        int set;
        int expected_way;
        bit all_valid;
        set = int'(u_dut.issue_set);
        all_valid = 1'b1;
        expected_way = -1;
        for (int w = 3; w >= 0; w--) begin
          if (!line_valid[set][w]) begin
            expected_way = w;
            all_valid = 1'b0;
          end
        end
        if (all_valid) begin
          expected_way = int'(use_order(set, 1'b1)[0]);
        end
        check(int'(u_dut.u_tag.victim_way) == expected_way,
              $sformatf("fill of %h picks way %0d, expected %0d", qid, u_dut.u_tag.victim_way, expected_way));
        if (all_valid) begin
          logic [QID_W-1:0] victim;
          victim = line_qid[set][expected_way];
          if (((u_dut.u_tag.t_credit || u_dut.u_tag.t_enqueue) && u_dut.u_tag.t_qid == victim)
              || ((u_dut.d_credit || u_dut.d_enqueue) && u_dut.d_qid == victim)) begin
            victim_in_flight_seen++;
          end
          last_victim = victim;
          last_victim_valid = 1'b1;
          expected_writes.push_back('{victim, pack(state_of(victim))});
          writes_pending[victim] = (writes_pending.exists(victim) ? writes_pending[victim] : 0) + 1;
        end else begin
          last_victim_valid = 1'b0;
        end
        last_fill_cycle = cycle;
        fill_issue_cycle[qid] = cycle;
        line_valid[set][expected_way] = 1'b1;
        line_qid[set][expected_way] = qid;
        add_use(u_dut.issue_set, expected_way, 1'b1);
        if (enqueues_merged.exists(qid)) begin
          enqueues_applied_at[cycle + 3] = enqueues_merged[qid];
          enqueues_merged.delete(qid);
        end
        if (unanswered.exists(qid) && unanswered[qid] > 0) begin
          line = state_of(qid);
          check(unanswered[qid] <= 255, $sformatf("%0d grants of %h merged in one entry", unanswered[qid], qid));
          x_ops.push_back('{cycle + 3, 1'b0, 1'b1, qid, unanswered[qid],
                            line[ST_CREDIT_LSB +: CREDIT_W],
                            saturated(line[ST_PKT_COUNT_LSB +: PKT_COUNT_W])});
          unanswered[qid] = 0;
        end
      end

      if (u_dut.issue_evict) begin
        logic [QID_W-1:0] victim;
        check(line_valid[u_dut.issue_set][u_dut.issue_way], "eviction of a valid line");
        victim = line_qid[u_dut.issue_set][u_dut.issue_way];
        expected_writes.push_back('{victim, pack(state_of(victim))});
        writes_pending[victim] = (writes_pending.exists(victim) ? writes_pending[victim] : 0) + 1;
        line_valid[u_dut.issue_set][u_dut.issue_way] = 1'b0;
      end

      if (u_dut.issue_credit || u_dut.issue_enqueue) begin
        logic [OPERAND_W-1:0] operand;
        operand = u_dut.issue_operand;
        hit = resident(qid, way);
        if (hit) begin
          add_use(u_dut.issue_set, way, 1'b0);
        end
        if (last_victim_valid && qid == last_victim && cycle > last_fill_cycle
            && cycle <= last_fill_cycle + 4) begin
          victim_miss_seen[int'(cycle - last_fill_cycle)]++;
        end
        line = state_of(qid);
        if (u_dut.issue_enqueue) begin
          logic [PKT_COUNT_W-1:0] count;
          if (hit) begin
            enqueues_applied_at[cycle + 3] = 1;
          end else begin
            enqueues_merged[qid] = (enqueues_merged.exists(qid) ? enqueues_merged[qid] : 0) + 1;
          end
          count = line[ST_PKT_COUNT_LSB +: PKT_COUNT_W];
          line[ST_CLASS_LSB +: CLASS_W] = operand[0 +: CLASS_W];
          line[ST_PKT_COUNT_LSB +: PKT_COUNT_W] = count + 1'b1;
          line[ST_DEPTH_LSB +: DEPTH_W] = line[ST_DEPTH_LSB +: DEPTH_W]
                                        + DEPTH_W'(operand[CLASS_W +: LENGTH_W]);
          line[ST_TAIL_LSB +: POINTER_W] = operand[CLASS_W + LENGTH_W +: POINTER_W];
          if (count == '0) begin
            line[ST_HEAD_LSB +: POINTER_W] = operand[CLASS_W + LENGTH_W +: POINTER_W];
          end
        end else begin
          line[ST_CREDIT_LSB +: CREDIT_W] = line[ST_CREDIT_LSB +: CREDIT_W]
                                          + CREDIT_W'(signed'(operand[GRANT_W-1:0]));
          if (hit && credit_lane_cycles.size() > 0
              && hit_latency_max < int'(cycle + 4 - credit_lane_cycles[0])) begin
            hit_latency_max = int'(cycle + 4 - credit_lane_cycles[0]);
          end
          if (credit_lane_cycles.size() > 0 && credit_delay_max < int'(cycle - credit_lane_cycles[0])) begin
            credit_delay_max = int'(cycle - credit_lane_cycles[0]);
          end
          void'(credit_lane_cycles.pop_front());
          credit_issue_cycle[qid] = cycle;
          if (hit) begin
            x_ops.push_back('{cycle + 3, 1'b1, 1'b0, qid, 1, line[ST_CREDIT_LSB +: CREDIT_W],
                              saturated(line[ST_PKT_COUNT_LSB +: PKT_COUNT_W])});
          end else begin
            unanswered[qid] = (unanswered.exists(qid) ? unanswered[qid] : 0) + 1;
            no_hit_cycles.push_back(cycle + 4);
          end
        end
        golden[qid] = line;
      end
    end
  end

  // RESPONSES
  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      logic [QID_W-1:0] qid;
      qid = rsp_data[RSP_QID_LSB +: QID_W];
      responses_seen++;
      responses_of[qid].push_back(rsp_data);
      if (!answers.exists(qid) || answers[qid].size() == 0) begin
        check(1'b0, $sformatf("unexpected response for %h", qid));
      end else begin
        answer_t answer;
        answer = answers[qid][0];
        void'(answers[qid].pop_front());
        check(rsp_data[RSP_FILL_BIT] == answer.fill, $sformatf("response kind of %h", qid));
        check(int'(rsp_data[RSP_GRANTS_LSB +: COUNT_W]) == answer.grants,
              $sformatf("grants of %h: %0d, expected %0d", qid, rsp_data[RSP_GRANTS_LSB +: COUNT_W], answer.grants));
        check(rsp_data[RSP_CREDIT_LSB +: CREDIT_W] == answer.credit,
              $sformatf("credit of %h: %h, expected %h", qid, rsp_data[RSP_CREDIT_LSB +: CREDIT_W], answer.credit));
        check(rsp_data[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W] == answer.pkt_count,
              $sformatf("packet count of %h", qid));
        check(cycle == answer.cycle, $sformatf("response of %h at cycle %0d, expected %0d", qid, cycle, answer.cycle));
      end
    end
  end

  // FILL RESPONSE STORE AND THE TOP'S FILL REGISTER
  // The store model takes the operation at X in each cycle and says which response W shows next.
  // The top's fill register holds each fill response for a few cycles, or for as long as the
  // bench holds the credit back, and then returns the credit with a one-cycle pulse.
  always @(posedge clk) begin
    if (!rst_n) begin
      store.reset();
      x_ops.delete();
      fill_stages = '0;
      fill_register_busy = 1'b0;
    end else if (!bist_sel) begin
      x_op_t op;
      response_t response;
      int in_flight;
      check(upd_crd_pause == (pause_aged || store.late(cycle)),
            $sformatf("pause request %b, expected %b for an aged operation and %b for a late response (%0d waiting)",
                      upd_crd_pause, pause_aged, store.late(cycle), store.waiting.size()));
      late_seen += int'(store.late(cycle));
      in_flight = int'(fill_stages[0]) + int'(fill_stages[1]) + int'(fill_stages[2]);
      if (u_dut.issue_fill) begin
        check(store.waiting.size() + in_flight < FILL_RSP_DEPTH,
              "fill issued only with a free store entry for it and every fill in flight");
      end else if (u_dut.fill_ready && u_dut.writeback_room && store.waiting.size() + in_flight >= FILL_RSP_DEPTH) begin
        store_full_held++;
      end
      fill_stages = {fill_stages[1:0], u_dut.issue_fill};
      op = '{cycle, 1'b0, 1'b0, '0, 0, '0, '0};
      if (x_ops.size() > 0 && x_ops[0].cycle == cycle) begin
        op = x_ops.pop_front();
      end
      if (op.credit_hit && store.credit_held && store.waiting.size() > 0 && store.waiting[0].qid == op.qid) begin
        taken_at_send++;
      end
      response = store.step(op.credit_hit, op.fill, op.qid, op.grants, op.credit, op.pkt_count, cycle);
      check(store.waiting.size() <= FILL_RSP_DEPTH, "store model within its depth");
      if (response.valid) begin
        answers[response.qid].push_back('{response.fill, response.grants, response.credit,
                                          response.pkt_count, cycle + 1});
      end
      if (rsp_fill_credit) begin
        check(!store.credit_held, "fill credit returned only while the slice has none");
        store.give_credit();
      end
      if (rsp_valid && rsp_data[RSP_FILL_BIT]) begin
        check(!fill_register_busy, "fill response sent only with the fill credit");
        fill_register_busy = 1'b1;
        fill_register_release = cycle + longint'($urandom_range(fill_hold_max, fill_hold_min));
      end
    end
  end

  // AGE BOUND AND PAUSE REQUEST
  // The bench counts the cycles in which the head enqueue or fill could have issued and was
  // passed over, from the arbiter's inputs, and expects the pause request in the cycle after
  // the eighth.
  always @(posedge clk) begin
    if (!rst_n || bist_sel) begin
      lane_enqueues = 0;
      lane_credits = 0;
      enq_wait = 0;
      fill_wait = 0;
      pause_aged_next = 1'b0;
      sent_enqueues.delete();
      sent_credits.delete();
      update_stages = '0;
      issue_fill_stages = '0;
      model_grants = 0;
      model_grants_sent = 0;
      model_enqueues = 0;
      model_enqueues_done = 0;
      grant_held = 1'b0;
      enqueue_held = 1'b0;
      enqueues_merged.delete();
      enqueues_applied_at.delete();
    end else begin
      int in_flight;
      int fills_in_flight;
      bit credit_ok;
      bit enqueue_ok;
      bit fill_ok;
      in_flight = int'(update_stages[0]) + int'(update_stages[1]) + int'(update_stages[2]);
      fills_in_flight = int'(issue_fill_stages[0]) + int'(issue_fill_stages[1]) + int'(issue_fill_stages[2]);
      credit_ok = lane_credits > 0 && !grant_held && int'(u_dut.free_count) > in_flight;
      enqueue_ok = lane_enqueues > 0 && !enqueue_held && int'(u_dut.free_count) > in_flight + 4;
      fill_ok = u_dut.fill_ready && u_dut.writeback_room && store_size + fills_in_flight < FILL_RSP_DEPTH;
      check(!(u_dut.issue_credit && grant_held) && !(u_dut.issue_enqueue && enqueue_held),
            "no update issued at its merge limit");
      check(!credit_ok || u_dut.issue_credit, "credits always go first");
      if (!credit_ok && fill_ok && fill_wait >= 8) begin
        check(u_dut.issue_fill, "an aged fill takes a slot that no credit needs");
      end else if (!credit_ok && enqueue_ok && enq_wait >= 8) begin
        check(u_dut.issue_enqueue, "an aged enqueue goes ahead of a fill");
      end
      if (u_dut.issue_enqueue) begin
        check(sent_enqueues.size() > 0 && u_dut.issue_qid == sent_enqueues[0].qid && u_dut.issue_operand == sent_enqueues[0].operand,
              "enqueue at L as it was sent on the lane");
        void'(sent_enqueues.pop_front());
      end
      if (u_dut.issue_credit) begin
        check(sent_credits.size() > 0 && u_dut.issue_qid == sent_credits[0].qid
              && u_dut.issue_operand[GRANT_W-1:0] == sent_credits[0].operand[GRANT_W-1:0],
              "credit at L as it was sent on the lane");
        void'(sent_credits.pop_front());
      end
      enq_wait = (lane_enqueues == 0 || u_dut.issue_enqueue) ? 0 : enq_wait + int'(enqueue_ok);
      fill_wait = (!u_dut.fill_ready || u_dut.issue_fill) ? 0 : fill_wait + int'(fill_ok);
      pause_aged_next = enq_wait >= 8 || fill_wait >= 8;
      lane_enqueues += int'(upd_enq_valid) - int'(u_dut.issue_enqueue);
      lane_credits += int'(upd_crd_valid) - int'(u_dut.issue_credit);
      update_stages = {update_stages[1:0], u_dut.issue_credit || u_dut.issue_enqueue};
      issue_fill_stages = {issue_fill_stages[1:0], u_dut.issue_fill};

      // Merge limits, from the slice's ports: a grant counts from the edge after its lane
      // credit until its hit response leaves or the fill credit of its fill response returns,
      // and an enqueue until the cycle after it reaches a line. The flags lag the counts by an
      // edge.
      grant_held = model_grants >= MERGE_LIMIT;
      enqueue_held = model_enqueues >= MERGE_LIMIT;
      model_grants += int'(upd_crd_credit);
      if (rsp_valid && !rsp_data[RSP_FILL_BIT]) begin
        model_grants -= int'(rsp_data[RSP_GRANTS_LSB +: COUNT_W]);
      end
      if (rsp_fill_credit) begin
        model_grants -= model_grants_sent;
      end
      if (rsp_valid && rsp_data[RSP_FILL_BIT]) begin
        model_grants_sent = int'(rsp_data[RSP_GRANTS_LSB +: COUNT_W]);
      end
      model_enqueues += int'(upd_enq_credit) - model_enqueues_done;
      model_enqueues_done = enqueues_applied_at.exists(cycle) ? enqueues_applied_at[cycle] : 0;
      enqueues_applied_at.delete(cycle);
      check(model_grants >= 0 && model_grants <= 255 && model_enqueues >= 0 && model_enqueues <= 255,
            $sformatf("merge limit counts %0d grants and %0d enqueues", model_grants, model_enqueues));
      if (model_grants > model_grant_peak) begin
        model_grant_peak = model_grants;
      end
      if (model_enqueues > model_enqueue_peak) begin
        model_enqueue_peak = model_enqueues;
      end
    end
  end

  always @(negedge clk) begin
    store_size = store.waiting.size();
    pause_aged = pause_aged_next;
  end

  // THE TOP'S ANSWER TO A PAUSE REQUEST
  // A request seen high leaves one cycle of the credit lane empty pause_lag cycles later, at
  // most once in 8 cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      gap_cycles.delete();
      last_gap_request = -8;
    end else if (upd_crd_pause && pause_grants && cycle >= last_gap_request + 8) begin
      gap_cycles.push_back(cycle + longint'(pause_lag));
      last_gap_request = cycle;
    end
  end

  function automatic bit lane_closed(input longint lane_cycle);
    foreach (gap_cycles[index]) begin
      if (gap_cycles[index] == lane_cycle) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    rsp_fill_credit <= 1'b0;
    if (rst_n && fill_register_busy && !hold_fill_credit && cycle >= fill_register_release) begin
      rsp_fill_credit <= 1'b1;
      fill_register_busy = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      bit no_hit_due;
      no_hit_due = no_hit_cycles.size() > 0 && no_hit_cycles[0] == cycle;
      check(rsp_no_hit == no_hit_due, "no-hit report of a credit that missed");
      if (no_hit_due) begin
        void'(no_hit_cycles.pop_front());
      end
      overflow_seen += int'(sts_overflow);
    end
  end

  // RECORD MEMORY
  // Records and queue IDs pair up in order, as at the top, and each accepted write is
  // acknowledged. A read takes the record as the memory holds it when the read is accepted,
  // after any write accepted on the same edge, and returns it after a random delay, in any
  // order. The top then announces it, and sends it some cycles after the slice pulls it,
  // again in any order.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      written_records.delete();
      addresses.delete();
      heads_ahead = 0;
      write_wait = 0;
      ack_due = 1'b0;
      reads.delete();
      buffered.delete();
      pulled.delete();
      pulls_open = 0;
      for (int entry = 0; entry < 32; entry++) begin
        entry_busy[entry] = 1'b0;
      end
    end else begin
      if (wb_valid && wb_ready) begin
        written_records.push_back(wb_data);
      end
      if (wb_head_valid && wb_head_ready) begin
        addresses.push_back(wb_head_qid);
        heads_ahead++;
        check(heads_ahead <= PENDING_AHEAD, $sformatf("queue IDs sent at most %0d ahead of their acknowledgments", PENDING_AHEAD));
      end
      ack_due = 1'b0;
      if (written_records.size() > 0 && addresses.size() > 0) begin
        if (write_wait >= write_latency) begin
          check(expected_writes.size() > 0, "write was expected");
          if (expected_writes.size() > 0) begin
            check(addresses[0] == expected_writes[0].qid,
                  $sformatf("write address %h, expected %h", addresses[0], expected_writes[0].qid));
            check(written_records[0] == expected_writes[0].record,
                  $sformatf("record of %h: %h, expected %h", addresses[0], written_records[0], expected_writes[0].record));
            void'(expected_writes.pop_front());
          end
          memory[addresses[0]] = written_records[0];
          writes_pending[addresses[0]]--;
          victim_ack_cycle[addresses[0]] = cycle;
          writes_seen++;
          void'(written_records.pop_front());
          void'(addresses.pop_front());
          ack_due = 1'b1;
          heads_ahead--;
          write_wait = 0;
        end else begin
          write_wait++;
        end
      end

      if (rreq_valid && rreq_ready) begin
        bit outstanding;
        outstanding = 1'b0;
        foreach (reads[index]) begin
          outstanding |= reads[index].qid == rreq_qid;
        end
        foreach (buffered[index]) begin
          outstanding |= buffered[index].qid == rreq_qid;
        end
        foreach (pulled[index]) begin
          outstanding |= pulled[index].qid == rreq_qid;
        end
        check(!outstanding, $sformatf("one read at a time for %h", rreq_qid));
        check(!entry_busy[rreq_entry], "request of an entry whose record is on its way");
        check(!writes_pending.exists(rreq_qid) || writes_pending[rreq_qid] == 0,
              $sformatf("refetch of %h only after its write was accepted", rreq_qid));
        if (victim_ack_cycle.exists(rreq_qid)) begin
          held_refetch_seen++;
          victim_ack_cycle.delete(rreq_qid);
        end
        entry_busy[rreq_entry] = 1'b1;
        requests_seen++;
        reads.push_back('{rreq_entry, rreq_qid, memory.exists(rreq_qid) ? memory[rreq_qid] : '0,
                          cycle + longint'($urandom_range(read_latency_max, read_latency_min))});
      end
      if (rret_pull_valid && rret_pull_ready) begin
        int found;
        found = -1;
        foreach (buffered[index]) begin
          if (buffered[index].entry == rret_pull_entry) begin
            found = index;
          end
        end
        check(found >= 0, $sformatf("pull of entry %0d, whose record was announced", rret_pull_entry));
        if (found >= 0) begin
          pulled.push_back('{buffered[found].entry, buffered[found].qid, buffered[found].record,
                             cycle + longint'($urandom_range(pull_latency_max, pull_latency_min))});
          buffered.delete(found);
        end
        pulls_open++;
        if (rret_notify_valid && rret_notify_entry != rret_pull_entry) begin
          notify_with_pull_seen++;
        end
      end
      pulls_open -= int'(u_dut.fill_done);
      check(pulls_open >= 0 && pulls_open <= FILL_DEPTH,
            $sformatf("%0d accepted pulls held in a fill buffer of %0d", pulls_open, FILL_DEPTH));
      if (pulls_open_max < pulls_open) begin
        pulls_open_max = pulls_open;
      end
    end
  end

  // Announcements, one a cycle, of records that the memory has returned.
  always @(negedge clk) begin
    rreq_ready <= $urandom_range(99, 0) < ready_percent;
    rret_notify_valid <= 1'b0;
    rret_notify_entry <= 'x;
    if (rst_n && !hold_returns && $urandom_range(99, 0) < notify_percent) begin
      automatic int due [$];
      foreach (reads[index]) begin
        if (reads[index].due <= cycle) begin
          due.push_back(index);
        end
      end
      if (due.size() > 0) begin
        int pick;
        pick = due[$urandom_range(due.size() - 1, 0)];
        rret_notify_valid <= 1'b1;
        rret_notify_entry <= reads[pick].entry;
        buffered.push_back(reads[pick]);
        reads.delete(pick);
      end
    end
  end

  // Records of accepted pulls, one a cycle, at least a cycle after their pulls.
  always @(negedge clk) begin
    rret_pull_ready <= !hold_pulls && $urandom_range(99, 0) < pull_ready_percent;
    rret_valid <= 1'b0;
    rret_data <= 'x;
    rret_entry <= 'x;
    if (rst_n && !hold_records) begin
      automatic int due [$];
      foreach (pulled[index]) begin
        if (pulled[index].due <= cycle) begin
          due.push_back(index);
        end
      end
      if (due.size() > 0) begin
        int pick;
        pick = due[$urandom_range(due.size() - 1, 0)];
        rret_valid <= 1'b1;
        rret_data <= pulled[pick].record;
        rret_entry <= pulled[pick].entry;
        entry_busy[pulled[pick].entry] = 1'b0;
        pulled.delete(pick);
      end
    end
  end

  // PULL MODEL
  // The pull register is predicted from the announcements, rret_pull_ready and the fills at X:
  // returned entries in turn by entry number after the last one pulled, a pull loaded while the
  // fill buffer has a place that no loaded pull holds, and a place given back by each fill.
  function automatic int next_returned(input bit [31:0] returned, input int last);
    for (int step = 1; step <= 32; step++) begin
      if (returned[(last + step) % 32]) begin
        return (last + step) % 32;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (!rst_n || bist_sel) begin
      model_returned = '0;
      model_pull_valid = 1'b0;
      model_pull_entry = '0;
      model_reserved = 0;
    end else begin
      int pick;
      bit load;
      check(rret_pull_valid == model_pull_valid && (!model_pull_valid || rret_pull_entry == model_pull_entry),
            $sformatf("pull register %b/%0d, predicted %b/%0d", rret_pull_valid, rret_pull_entry,
                      model_pull_valid, model_pull_entry));
      pick = next_returned(model_returned, int'(model_pull_entry));
      load = (!model_pull_valid || rret_pull_ready) && pick >= 0 && model_reserved < FILL_DEPTH;
      model_reserved += int'(load) - int'(u_dut.fill_done);
      if (load) begin
        model_returned[pick] = 1'b0;
        model_pull_valid = 1'b1;
        model_pull_entry = ENTRY_W'(pick);
      end else if (rret_pull_ready) begin
        model_pull_valid = 1'b0;
      end
      if (rret_notify_valid) begin
        model_returned[rret_notify_entry] = 1'b1;
      end
    end
  end

  always @(negedge clk) begin
    wb_ack <= ack_due;
    wb_ready <= $urandom_range(99, 0) < ready_percent;
    // Not limited by the top's FIFO of 4, so that the slice's own limit is what holds.
    wb_head_ready <= $urandom_range(99, 0) < ready_percent;
  end

  // LANE CREDITS
  always @(posedge clk) begin
    if (!rst_n) begin
      enq_credits <= 8;
      crd_credits <= 4;
    end else begin
      enq_credits <= enq_credits + int'(upd_enq_credit) - int'(upd_enq_valid);
      crd_credits <= crd_credits + int'(upd_crd_credit) - int'(upd_crd_valid);
    end
  end

  // LANE DRIVERS
  task automatic send_enqueue(input logic [QID_W-1:0] qid, input int length, input int pointer,
                              input int traffic_class);
    while (enq_credits == 0 || !rst_n || lanes_paused) begin
      @(negedge clk);
    end
    upd_enq_valid = 1'b1;
    upd_enq_data = {POINTER_W'(pointer), LENGTH_W'(length), CLASS_W'(traffic_class), qid};
    sent_enqueues.push_back('{qid, {POINTER_W'(pointer), LENGTH_W'(length), CLASS_W'(traffic_class)}});
    @(negedge clk);
    upd_enq_valid = 1'b0;
    upd_enq_data = 'x;
  endtask

  task automatic send_credit(input logic [QID_W-1:0] qid, input int grant);
    while (crd_credits == 0 || !rst_n || lanes_paused || lane_closed(cycle)) begin
      @(negedge clk);
    end
    upd_crd_valid = 1'b1;
    credit_lane_cycles.push_back(cycle);
    upd_crd_data = {GRANT_W'(grant), qid};
    sent_credits.push_back('{qid, OPERAND_W'(GRANT_W'(grant))});
    @(negedge clk);
    upd_crd_valid = 1'b0;
    upd_crd_data = 'x;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    repeat (3) @(negedge clk);
    while (!(sts_idle && records_out() == 0 && expected_writes.size() == 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 20000, "slice went idle");
  endtask

  task automatic check_done();
    foreach (unanswered[qid]) begin
      check(unanswered[qid] == 0, $sformatf("grants of %h left unanswered", qid));
    end
    foreach (answers[qid]) begin
      check(answers[qid].size() == 0, $sformatf("responses of %h missing", qid));
    end
    check(no_hit_cycles.size() == 0, "every no-response report seen");
    check(store.waiting.size() == 0 && x_ops.size() == 0, "no fill response left waiting");
  endtask

  task automatic flush_all();
    int lines;
    int seen;
    lines = 0;
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        lines += int'(line_valid[set][way]);
      end
    end
    seen = writes_seen;
    ctl_flush = 1'b1;
    @(negedge clk);
    ctl_flush = 1'b0;
    check(!sts_idle, "idle falls after the flush request");
    wait_idle();
    check(writes_seen - seen == lines,
          $sformatf("flush wrote back %0d lines, expected %0d", writes_seen - seen, lines));
    for (int set = 0; set < 64; set++) begin
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
      end
      lru[set] = LRU_START;
    end
    foreach (golden[qid]) begin
      check(memory.exists(qid) && memory[qid] == pack(golden[qid]), $sformatf("record of %h after the flush", qid));
    end
    check_done();
  endtask

  // Queues held in the cache are lost; they read back their last written records.
  task automatic forget_cache();
    for (int set = 0; set < 64; set++) begin
      lru[set] = LRU_START;
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
      end
    end
    golden.delete();
    unanswered.delete();
    answers.delete();
    no_hit_cycles.delete();
    x_ops.delete();
    expected_writes.delete();
    writes_pending.delete();
    touch_set.delete();
    touch_way.delete();
    touch_cycle.delete();
    touch_fill.delete();
  endtask

  // Lets exactly one due return be announced, in the cycle after the next edge.
  task automatic announce_one();
    @(posedge clk);
    hold_returns = 1'b0;
    @(posedge clk);
    hold_returns = 1'b1;
  endtask

  // Announces one due return and waits for the edge that takes its record into the slice.
  task automatic release_one_return();
    announce_one();
    while (!rret_valid) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_reads_due(input int count);
    int waited;
    waited = 0;
    while (reads.size() < count && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    foreach (reads[index]) begin
      while (reads[index].due > cycle) begin
        @(negedge clk);
      end
    end
    check(reads.size() == count, $sformatf("%0d reads out, expected %0d", reads.size(), count));
  endtask

  function automatic int records_out();
    return reads.size() + buffered.size() + pulled.size();
  endfunction

  // Parks a fill response in the top's fill register and keeps the credit there, so that the
  // next fill responses wait in the store.
  task automatic take_fill_credit();
    hold_fill_credit = 1'b1;
    if (!fill_register_busy) begin
      send_credit(queue_in_set(56 + decoy_index % 8, 11 + decoy_index / 8), 1);
      decoy_index++;
      while (!fill_register_busy) begin
        @(negedge clk);
      end
    end
  endtask

  // Waits until the lanes, pipeline, miss queue and record traffic are empty, whatever the
  // store holds.
  task automatic wait_drained();
    int waited;
    waited = 0;
    repeat (3) @(negedge clk);
    while (!(u_dut.u_slice_in.drained && u_dut.writeback_idle && records_out() == 0
             && expected_writes.size() == 0) && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 20000, "slice drained");
  endtask

  task automatic write_config(input int address, input logic [7:0] value);
    cbus_we = 1'b1;
    cbus_addr = 8'(address);
    cbus_wdata = value;
    @(negedge clk);
    cbus_we = 1'b0;
  endtask

  // CREDIT STREAM
  // A credit in every cycle that the lane is open, to stream_queue unless a queue waits to be
  // slipped in, until stream_on falls.
  task automatic credit_stream();
    while (stream_on) begin
      if (stream_inject.size() > 0) begin
        send_credit(stream_inject.pop_front(), 1);
      end else begin
        send_credit(stream_queue, 1);
      end
    end
  endtask

  // Slips a credit to an uncached queue into the stream, lets its record return and gives the
  // first cycle in which the fill is ready.
  task automatic stream_miss(input logic [QID_W-1:0] queue, output longint ready);
    hold_returns = 1'b1;
    stream_inject.push_back(queue);
    while (reads.size() == 0 || reads[0].due > cycle) begin
      @(negedge clk);
    end
    release_one_return();
    while (!u_dut.fill_ready) begin
      @(negedge clk);
    end
    ready = cycle;
  endtask

  // RANDOM TRAFFIC
  task automatic random_traffic(input int updates, input int sets, input int per_set);
    fork
      for (int n = 0; n < updates; n++) begin
        send_enqueue(queue_in_set($urandom_range(sets - 1, 0), $urandom_range(per_set - 1, 0)),
                     $urandom_range(63, 0), $urandom_range(4095, 0), $urandom_range(7, 0));
        repeat ($urandom_range(1, 0)) @(negedge clk);
      end
      for (int n = 0; n < updates; n++) begin
        send_credit(queue_in_set($urandom_range(sets - 1, 0), $urandom_range(per_set - 1, 0)),
                    $urandom_range(15, 0) - 8);
        repeat ($urandom_range(1, 0)) @(negedge clk);
      end
    join
  endtask

  // The reset runs beside the traffic that it interrupts.
  initial begin
    @(reset_test);
    repeat (700) @(negedge clk);
    lanes_paused = 1'b1;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    forget_cache();
    credit_lane_cycles.delete();
    rst_n = 1'b1;
    upd_enq_valid = 1'b1;
    upd_enq_data = {POINTER_W'(0), LENGTH_W'(9), CLASS_W'(0), queue_in_set(2, 1)};
    sent_enqueues.push_back('{queue_in_set(2, 1), {POINTER_W'(0), LENGTH_W'(9), CLASS_W'(0)}});
    upd_crd_valid = 1'b1;
    credit_lane_cycles.push_back(cycle);
    upd_crd_data = {GRANT_W'(2), queue_in_set(2, 1)};
    sent_credits.push_back('{queue_in_set(2, 1), OPERAND_W'(GRANT_W'(2))});
    @(negedge clk);
    upd_enq_valid = 1'b0;
    upd_crd_valid = 1'b0;
    lanes_paused = 1'b0;
    repeat (2) @(negedge clk);
    check(u_dut.u_slice_in.update_stages != '0, "updates taken in the first cycle after the reset");
  end

  initial begin
    logic [QID_W-1:0] queue_a;
    longint sent;
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    bist_sel = 1'b0;
    bist_start = 1'b0;
    bist_abort = 1'b0;
    ctl_flush = 1'b0;
    cbus_we = 1'b0;
    cbus_addr = '0;
    cbus_wdata = '0;
    upd_enq_valid = 1'b0;
    upd_crd_valid = 1'b0;
    upd_enq_data = 'x;
    upd_crd_data = 'x;
    ready_percent = 100;
    read_latency_min = 48;
    read_latency_max = 48;
    write_latency = 4;
    hold_returns = 1'b0;
    notify_percent = 100;
    pull_ready_percent = 100;
    pull_latency_min = 1;
    pull_latency_max = 1;
    hold_pulls = 1'b0;
    hold_records = 1'b0;
    pulls_open_max = 0;
    notify_with_pull_seen = 0;
    last_victim_valid = 1'b0;
    last_fill_cycle = 0;
    victim_in_flight_seen = 0;
    victim_miss_seen = '{default: 0};
    held_refetch_seen = 0;
    responses_seen = 0;
    writes_seen = 0;
    overflow_seen = 0;
    model_grant_peak = 0;
    model_enqueue_peak = 0;
    lanes_paused = 1'b0;
    store = new(FILL_RSP_DEPTH);
    fill_register_busy = 1'b0;
    hold_fill_credit = 1'b0;
    fill_hold_min = 1;
    fill_hold_max = 4;
    store_full_held = 0;
    late_seen = 0;
    credit_delay_max = 0;
    pause_aged = 1'b0;
    pause_grants = 1'b1;
    pause_lag = 2;
    stream_on = 1'b0;
    taken_at_send = 0;
    decoy_index = 0;
    hit_latency_max = 0;
    requests_seen = 0;
    for (int set = 0; set < 64; set++) begin
      lru[set] = LRU_START;
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
        line_qid[set][way] = '0;
      end
    end

    // MASKS AND BASES
    // Format 0 covers a small queue, format 1 one with more packets and larger fields; both
    // leave out high bits that the traffic never sets.
    mask[0] = '0;
    mask[0][ST_CLASS_LSB +: 3] = '1;
    mask[0][ST_PKT_COUNT_LSB +: 4] = '1;
    mask[0][ST_DEPTH_LSB +: 9] = '1;
    mask[0][ST_CREDIT_LSB +: 8] = '1;
    mask[0][ST_HEAD_LSB +: 12] = '1;
    mask[0][ST_TAIL_LSB +: 12] = '1;
    mask[1] = '0;
    mask[1][ST_CLASS_LSB +: 3] = '1;
    mask[1][ST_PKT_COUNT_LSB +: 9] = '1;
    mask[1][ST_DEPTH_LSB +: 15] = '1;
    mask[1][ST_CREDIT_LSB +: 10] = '1;
    mask[1][ST_HEAD_LSB +: 12] = '1;
    mask[1][ST_TAIL_LSB +: 12] = '1;
    for (int f = 2; f < 8; f++) begin
      mask[f] = mask[1];
    end
    for (int c = 0; c < 8; c++) begin
      base[c] = CREDIT_W'(c * 7 - 20);
    end
    repeat (4) @(negedge clk);
    cfg_rst_n = 1'b1;
    for (int f = 0; f < 8; f++) begin
      for (int b = 0; b < 16; b++) begin
        write_config(16 * f + b, mask[f][8 * b +: 8]);
      end
    end
    for (int c = 0; c < 8; c++) begin
      for (int b = 0; b < 3; b++) begin
        write_config(128 + 3 * c + b, base[c][8 * b +: 8]);
      end
    end
    cbus_addr = 8'(16 * 1 + 2);
    @(negedge clk);
    check(cbus_rdata == mask[1][23:16], "configuration byte read back");
    rst_n = 1'b1;
    @(negedge clk);
    check(!$isunknown({upd_enq_credit, upd_crd_credit, rsp_valid, rsp_no_hit, upd_crd_pause, rreq_valid,
                       rret_pull_valid, wb_valid, wb_head_valid, sts_idle, sts_overflow,
                       bist_done, scan_out}),
          "control outputs known after reset");

    // HIT UPDATE AND RESPONSE
    // The first enqueue misses and installs the queue; the credit then hits in 5 cycles.
    queue_a = queue_in_set(5, 3);
    send_enqueue(queue_a, 100, 77, 2);
    wait_idle();
    sent = cycle;
    send_credit(queue_a, 12);
    while (!rsp_valid) begin
      @(negedge clk);
    end
    check(cycle - sent == 5, $sformatf("lane to response %0d cycles, expected 5", cycle - sent));
    check(!rsp_data[RSP_FILL_BIT] && rsp_data[RSP_GRANTS_LSB +: COUNT_W] == 8'd1, "hit response with one grant");
    wait_idle();

    // BACK-TO-BACK SAME QUEUE
    fork
      for (int n = 0; n < 8; n++) begin
        send_enqueue(queue_a, n + 1, 200 + n, n);
      end
      for (int n = 0; n < 4; n++) begin
        send_credit(queue_a, n - 2);
      end
    join
    wait_idle();

    // MISS, MERGE, FILL AND WRITEBACK
    // Three grants and two enqueues merge into one entry while the read is out; the fill
    // answers the grants with one response.
    begin
      logic [QID_W-1:0] queue_b;
      queue_b = queue_in_set(7, 9);
      fork
        for (int n = 0; n < 3; n++) begin
          send_credit(queue_b, 5 - n);
        end
        for (int n = 0; n < 2; n++) begin
          send_enqueue(queue_b, 10 + n, 900 + n, 5);
        end
      join
      wait_idle();
      check(responses_seen >= 6, "fill answered the merged grants");
    end

    // FILL WITH VICTIM UPDATES IN FLIGHT AND HELD REFETCH OF THE VICTIM
    // Writes are accepted as soon as they arrive. Four queues fill set 9 and a fifth misses
    // there. Its record is let out so that two credits to the victim sit in T and D when the
    // fill issues, and four more issue in the four slots after it; those miss, and their
    // refetch must wait until the victim's own write is accepted.
    write_latency = 0;
    read_latency_min = 6;
    read_latency_max = 6;
    for (int n = 0; n < 4; n++) begin
      send_enqueue(queue_in_set(9, 40 + n), 10 + n, 300 + n, 1);
      wait_idle();
    end
    for (int round = 0; round < 4; round++) begin
      logic [QID_W-1:0] victim;
      int victim_way;
      victim_way = int'(use_order(9, 1'b0)[0]);
      victim = line_qid[9][victim_way];
      hold_returns = 1'b1;
      send_enqueue(queue_in_set(9, 60 + round), 5, 400 + round, 3);
      repeat (20) @(negedge clk);
      release_one_return();
      repeat (DECOMPRESS_LATENCY) @(negedge clk);
      send_credit(victim, round + 1);
      send_credit(victim, -round);
      @(negedge clk);
      for (int n = 0; n < 4; n++) begin
        send_credit(victim, n);
      end
      hold_returns = 1'b0;
      wait_idle();
    end
    check(victim_in_flight_seen == 4, $sformatf("fills with victim updates in T and D: %0d of 4", victim_in_flight_seen));
    for (int d = 1; d <= 4; d++) begin
      check(victim_miss_seen[d] == 4, $sformatf("misses on the victim %0d cycles after its fill: %0d of 4", d, victim_miss_seen[d]));
    end
    check(held_refetch_seen >= 4, $sformatf("refetches of an evicted queue after its write: %0d", held_refetch_seen));

    // HIT IN EACH OF THE FOUR CYCLES AFTER ITS QUEUE'S FILL
    // A second grant of the queue reaches L one to four cycles after the fill. While the top
    // holds the fill credit every such hit takes the waiting response over. With the credit at
    // hand the response leaves at the end of the cycle after the fill's X, so only the hit right
    // behind the fill finds it, in the very cycle in which it would have been sent.
    for (int held = 0; held < 2; held++) begin
      for (int distance = 1; distance <= 4; distance++) begin
        logic [QID_W-1:0] queue_d;
        int taken_before;
        int sent_before;
        queue_d = queue_in_set(40 + 4 * held + distance, 5);
        if (held == 1) begin
          take_fill_credit();
        end
        taken_before = taken_at_send;
        hold_returns = 1'b1;
        send_credit(queue_d, 3);
        repeat (20) @(negedge clk);
        release_one_return();
        repeat (distance + DECOMPRESS_LATENCY) @(negedge clk);
        send_credit(queue_d, 4);
        hold_returns = 1'b0;
        wait_drained();
        check(credit_issue_cycle[queue_d] - fill_issue_cycle[queue_d] == distance,
              $sformatf("hit %0d cycles after its fill, expected %0d", credit_issue_cycle[queue_d] - fill_issue_cycle[queue_d], distance));
        if (held == 1 || distance == 1) begin
          check(response_count(queue_d) == 1
                && !responses_of[queue_d][0][RSP_FILL_BIT]
                && responses_of[queue_d][0][RSP_GRANTS_LSB +: COUNT_W] == 8'd2,
                $sformatf("hit %0d cycles after the fill takes its response over (held %0d)", distance, held));
        end else begin
          check(response_count(queue_d) == 2
                && responses_of[queue_d][0][RSP_FILL_BIT]
                && responses_of[queue_d][0][RSP_GRANTS_LSB +: COUNT_W] == 8'd1
                && !responses_of[queue_d][1][RSP_FILL_BIT]
                && responses_of[queue_d][1][RSP_GRANTS_LSB +: COUNT_W] == 8'd1,
                $sformatf("fill response leaves ahead of the hit %0d cycles after the fill", distance));
        end
        check(taken_at_send - taken_before == int'(held == 0 && distance == 1),
              "taken over in the cycle it would have been sent only by the hit right behind the fill");
        hold_fill_credit = 1'b0;
        wait_idle();
      end
    end

    // TWO FILLS OF ONE QUEUE MERGING IN THE STORE
    // A queue's fill response waits while four more queues of its set evict it. Its next miss
    // refetches it after the writeback, and the second fill joins the waiting response with the
    // newer state.
    begin
      logic [QID_W-1:0] queue_e;
      int merged_before;
      int way;
      queue_e = queue_in_set(50, 1);
      take_fill_credit();
      merged_before = store.merged;
      send_credit(queue_e, 6);
      wait_drained();
      for (int n = 0; n < 4; n++) begin
        send_enqueue(queue_in_set(50, 2 + n), 5, 600 + n, 1);
        wait_drained();
      end
      check(!resident(queue_e, way), "queue evicted with its fill response waiting");
      send_credit(queue_e, -2);
      send_credit(queue_e, 9);
      wait_drained();
      check(store.merged == merged_before + 1, "second fill joined the waiting response");
      check(u_dut.u_update.u_fill_response_store.free_count == 3'(FILL_RSP_DEPTH - 1),
            "one store entry holds both fills of the queue");
      check(response_count(queue_e) == 0, "nothing sent while the top holds the credit");
      hold_fill_credit = 1'b0;
      wait_idle();
      check(response_count(queue_e) == 1
            && responses_of[queue_e][0][RSP_FILL_BIT]
            && responses_of[queue_e][0][RSP_GRANTS_LSB +: COUNT_W] == 8'd3,
            "one fill response answers the grants of both fills");
    end

    // STORE FULL
    // With the credit held, four fill responses fill the store and two more misses with grants
    // keep their records in the fill buffer until the top takes responses again.
    begin
      int held_before;
      take_fill_credit();
      held_before = store_full_held;
      for (int n = 0; n < 6; n++) begin
        send_credit(queue_in_set(30 + n, 2), n + 1);
      end
      repeat (FILL_LATE + 48) @(negedge clk);
      check(u_dut.u_update.u_fill_response_store.free_count == '0 && store.waiting.size() == FILL_RSP_DEPTH,
            "store full");
      check(store_full_held > held_before, "a ready fill held while the store is full");
      check(u_dut.fill_ready && !u_dut.missq_empty, "records wait in the fill buffer");
      check(upd_crd_pause, "pause request while the store is full");
      hold_fill_credit = 1'b0;
      wait_idle();
      for (int n = 0; n < 6; n++) begin
        check(response_count(queue_in_set(30 + n, 2)) == 1, "every held fill answered once");
      end
    end

    // LATE RESPONSE
    // A waiting response raises the pause request after FILL_LATE whole cycles in the store, counted
    // from the X of its fill.
    begin
      logic [QID_W-1:0] queue_f;
      longint fill_x;
      queue_f = queue_in_set(36, 1);
      take_fill_credit();
      send_credit(queue_f, 2);
      while (!fill_issue_cycle.exists(queue_f)) begin
        @(negedge clk);
      end
      fill_x = fill_issue_cycle[queue_f] + 3;
      while (cycle < fill_x + FILL_LATE) begin
        @(negedge clk);
      end
      check(!upd_crd_pause, $sformatf("pause request low %0d cycles after the fill's X", FILL_LATE));
      @(negedge clk);
      check(upd_crd_pause, $sformatf("pause request high %0d cycles after the fill's X", FILL_LATE + 1));
      hold_fill_credit = 1'b0;
      wait_idle();
      check(!upd_crd_pause, "pause request low once the response has left");
    end
    write_latency = 4;
    read_latency_min = 48;
    read_latency_max = 48;

    // AGED ENQUEUE UNDER A FULL CREDIT STREAM
    // Every credit goes to this slice, one a cycle, and each issues in the cycle after its lane
    // cycle. An enqueue is passed over 8 times and raises the pause request in the next cycle.
    // The bench, as the top, leaves the lane empty 2 cycles later, and the enqueue takes the
    // slot after that empty cycle. The request falls in the cycle after the enqueue issues.
    begin
      longint enqueue_lane;
      longint pause_rise;
      longint issued;
      stream_queue = queue_a;
      credit_delay_max = 0;
      stream_on = 1'b1;
      fork
        credit_stream();
        begin
          repeat (10) @(negedge clk);
          enqueue_lane = cycle;
          send_enqueue(queue_a, 3, 1300, 2);
          pause_rise = -1;
          while (!u_dut.issue_enqueue) begin
            if (upd_crd_pause && pause_rise < 0) begin
              pause_rise = cycle;
            end
            @(negedge clk);
          end
          issued = cycle;
          check(pause_rise == enqueue_lane + 9,
                $sformatf("pause request %0d cycles after the enqueue's lane cycle, expected 9", pause_rise - enqueue_lane));
          check(issued == pause_rise + pause_lag + 1 && lane_closed(issued - 1),
                $sformatf("aged enqueue issues %0d cycles after the request, in the slot after the empty credit cycle", issued - pause_rise));
          check(upd_crd_pause, "pause request held until the enqueue issues");
          @(negedge clk);
          check(!upd_crd_pause, "pause request low in the cycle after the enqueue issues");
          $display("aged enqueue: on the lane in %0d, pause request from %0d, empty credit cycle %0d, at L in %0d, request low from %0d",
                   enqueue_lane, pause_rise, issued - 1, issued, cycle);
          repeat (20) @(negedge clk);
          stream_on = 1'b0;
        end
      join
      wait_idle();
      check(credit_delay_max == 1, $sformatf("longest credit wait at L under the stream: %0d cycles, expected 1", credit_delay_max));
    end

    // AGED FILL, THEN ITS LATE RESPONSE
    // A miss slips into the stream. Its fill is passed over 8 times, asks for an empty credit
    // cycle and takes the slot after it. Its response then waits behind the stream's hits, asks
    // again FILL_LATE + 1 cycles after the fill's X, and leaves W 5 cycles after the next empty credit
    // cycle.
    begin
      logic [QID_W-1:0] queue_g;
      longint ready;
      longint pause_rise;
      longint fill_issue;
      longint late_rise;
      bit dropped;
      queue_g = queue_in_set(53, 4);
      stream_queue = queue_a;
      credit_delay_max = 0;
      stream_on = 1'b1;
      fork
        credit_stream();
        begin
          stream_miss(queue_g, ready);
          pause_rise = -1;
          while (!u_dut.issue_fill) begin
            if (upd_crd_pause && pause_rise < 0) begin
              pause_rise = cycle;
            end
            @(negedge clk);
          end
          fill_issue = cycle;
          check(pause_rise == ready + 8, $sformatf("pause request %0d cycles after the fill is ready, expected 8", pause_rise - ready));
          check(fill_issue == pause_rise + pause_lag + 1 && lane_closed(fill_issue - 1),
                "aged fill issues in the slot after the empty credit cycle");
          @(negedge clk);
          check(!upd_crd_pause, "pause request low in the cycle after the fill issues");
          late_rise = -1;
          dropped = 1'b0;
          while (!(rsp_valid && rsp_data[RSP_FILL_BIT])) begin
            if (upd_crd_pause && late_rise < 0) begin
              late_rise = cycle;
            end
            dropped |= late_rise >= 0 && !upd_crd_pause;
            @(negedge clk);
          end
          check(rsp_data[RSP_QID_LSB +: QID_W] == queue_g, "the late response is the fill's");
          check(late_rise == fill_issue + 3 + FILL_LATE + 1,
                $sformatf("late pause request %0d cycles after the fill's X, expected %0d", late_rise - fill_issue - 3,
                          FILL_LATE + 1));
          check(!dropped && cycle == late_rise + pause_lag + 5 && lane_closed(cycle - 5),
                $sformatf("late response at W %0d cycles after its request, 5 after the empty credit cycle", cycle - late_rise));
          check(!upd_crd_pause, "pause request low once the late response is at W");
          $display("aged fill: ready in %0d, pause request from %0d, at L in %0d; late request from %0d, response at W in %0d",
                   ready, pause_rise, fill_issue, late_rise, cycle);
          repeat (20) @(negedge clk);
          stream_on = 1'b0;
        end
      join
      hold_returns = 1'b0;
      wait_idle();
      check(credit_delay_max == 1, $sformatf("longest credit wait at L under the stream: %0d cycles, expected 1", credit_delay_max));
    end

    // BOTH CAUSES TOGETHER
    // The bench, as the top, holds back its answer until an enqueue has aged and a fill
    // response is late, then leaves one empty credit cycle. The enqueue takes the slot after it,
    // and at the enqueue's X the late response leaves, so the one empty cycle serves both. The
    // request stays high until the response has left.
    begin
      logic [QID_W-1:0] queue_h;
      longint ready;
      longint enqueue_lane;
      longint issued;
      longint gap;
      int gaps_before;
      bit dropped;
      queue_h = queue_in_set(54, 4);
      stream_queue = queue_a;
      credit_delay_max = 0;
      stream_on = 1'b1;
      fork
        credit_stream();
        begin
          stream_miss(queue_h, ready);
          while (!u_dut.issue_fill) begin
            @(negedge clk);
          end
          pause_grants = 1'b0;
          enqueue_lane = cycle;
          send_enqueue(queue_a, 4, 1400, 3);
          repeat (FILL_LATE + 18) @(negedge clk);
          check(upd_crd_pause && store.late(cycle) && enq_wait >= 8, "an aged enqueue and a late response both wait");
          gaps_before = gap_cycles.size();
          pause_grants = 1'b1;
          issued = -1;
          dropped = 1'b0;
          while (!(rsp_valid && rsp_data[RSP_FILL_BIT])) begin
            if (u_dut.issue_enqueue) begin
              issued = cycle;
            end
            dropped |= !upd_crd_pause;
            @(negedge clk);
          end
          check(gap_cycles.size() == gaps_before + 1, "one empty credit cycle serves both causes");
          gap = gap_cycles[gaps_before];
          check(gap - cycle + 5 == 0 && issued == gap + 1,
                $sformatf("enqueue at L %0d and response at W %0d cycles after the empty credit cycle", issued - gap, cycle - gap));
          check(rsp_data[RSP_QID_LSB +: QID_W] == queue_h, "the late response is the fill's");
          check(!dropped && !upd_crd_pause, "pause request held until the late response is at W");
          $display("both causes: empty credit cycle %0d, enqueue at L in %0d, late response at W in %0d, request low from %0d",
                   gap, issued, cycle, cycle);
          repeat (20) @(negedge clk);
          stream_on = 1'b0;
        end
      join
      hold_returns = 1'b0;
      wait_idle();
      check(credit_delay_max == 1, $sformatf("longest credit wait at L under the stream: %0d cycles, expected 1", credit_delay_max));
    end

    // MERGE LIMIT
    // With the return held back and a decoy's fill response holding the fill credit, grants of
    // one queue merge until the slice counts 255 grants, and the rest wait in the lane. The
    // fill's response then waits in the store, so they issue only after it has left, and hit.
    begin
      logic [QID_W-1:0] queue_c;
      int merged;
      queue_c = queue_in_set(33, 1);
      take_fill_credit();
      hold_returns = 1'b1;
      fork
        for (int n = 0; n < 260; n++) begin
          send_credit(queue_c, 1);
        end
      join_none
      repeat (300) @(negedge clk);
      merged = unanswered[queue_c];
      check(model_grants == 255 && merged == 254,
            $sformatf("grants merged at the limit: %0d, count %0d", merged, model_grants));
      hold_returns = 1'b0;
      repeat (150) @(negedge clk);
      check(response_count(queue_c) == 0 && unanswered[queue_c] == 0 && model_grants == 255,
            "grants wait in the lane while the fill response waits in the store");
      hold_fill_credit = 1'b0;
      wait fork;
      wait_idle();
      check(response_count(queue_c) == 7
            && responses_of[queue_c][0][RSP_FILL_BIT]
            && int'(responses_of[queue_c][0][RSP_GRANTS_LSB +: COUNT_W]) == merged
            && !responses_of[queue_c][6][RSP_FILL_BIT],
            $sformatf("fill answers the merged grants and hits the rest: %0d responses", response_count(queue_c)));
    end

    // ANNOUNCEMENT AND PULL OF DIFFERENT ENTRIES IN ONE CYCLE
    // The first entry's pull waits for rret_pull_ready; the second entry is announced in the
    // cycle in which that pull is taken, and is pulled two cycles later.
    begin
      logic [ENTRY_W-1:0] first_entry;
      logic [ENTRY_W-1:0] second_entry;
      int seen_before;
      seen_before = notify_with_pull_seen;
      hold_returns = 1'b1;
      hold_pulls = 1'b1;
      send_credit(queue_in_set(20, 7), 1);
      send_credit(queue_in_set(21, 7), 2);
      wait_reads_due(2);
      announce_one();
      first_entry = buffered[0].entry;
      second_entry = reads[0].entry;
      while (!rret_pull_valid) begin
        @(negedge clk);
      end
      @(posedge clk);
      hold_pulls = 1'b0;
      hold_returns = 1'b0;
      @(posedge clk);
      hold_returns = 1'b1;
      check(rret_pull_valid && rret_pull_ready && rret_pull_entry == first_entry
            && rret_notify_valid && rret_notify_entry == second_entry,
            "pull of one entry taken in the cycle another is announced");
      @(posedge clk);
      check(!rret_pull_valid, "no pull in the cycle after the announcement");
      @(posedge clk);
      check(rret_pull_valid && rret_pull_entry == second_entry, "the announced entry pulled two cycles later");
      wait_idle();
      check(notify_with_pull_seen == seen_before + 1, "announcement and pull counted in one cycle");
      check(response_count(queue_in_set(20, 7)) == 1 && response_count(queue_in_set(21, 7)) == 1,
            "both entries answered");
    end

    // FULL FILL BUFFER HOLDS PULLS
    // With the top holding pulled records, two more announced entries than the fill buffer
    // has places make exactly FILL_DEPTH pulls; the other two are pulled as fills give places
    // back.
    begin
      hold_returns = 1'b1;
      hold_records = 1'b1;
      for (int n = 0; n < FILL_DEPTH + 2; n++) begin
        send_credit(queue_in_set(22 + n, 8), n + 1);
      end
      wait_reads_due(FILL_DEPTH + 2);
      hold_returns = 1'b0;
      repeat (40) @(negedge clk);
      check(pulled.size() == FILL_DEPTH && buffered.size() == 2,
            $sformatf("%0d pulls taken and %0d held with no record arrived, expected %0d and 2",
                      pulled.size(), buffered.size(), FILL_DEPTH));
      hold_records = 1'b0;
      wait_idle();
      for (int n = 0; n < FILL_DEPTH + 2; n++) begin
        check(response_count(queue_in_set(22 + n, 8)) == 1, "every entry behind the full buffer answered");
      end
    end

    // PULL HELD BY RRET_PULL_READY
    // A pull stays shown and unchanged for 60 cycles of rret_pull_ready low while a second
    // entry is announced behind it.
    begin
      logic [ENTRY_W-1:0] entry;
      int held;
      hold_returns = 1'b1;
      hold_pulls = 1'b1;
      send_credit(queue_in_set(28, 7), 3);
      send_credit(queue_in_set(29, 7), 4);
      wait_reads_due(2);
      announce_one();
      while (!rret_pull_valid) begin
        @(negedge clk);
      end
      entry = rret_pull_entry;
      hold_returns = 1'b0;
      held = 0;
      repeat (60) begin
        @(negedge clk);
        held += int'(rret_pull_valid && rret_pull_entry == entry);
      end
      check(held == 60, $sformatf("pull held for %0d of 60 cycles", held));
      hold_pulls = 1'b0;
      wait_idle();
      check(response_count(queue_in_set(28, 7)) == 1 && response_count(queue_in_set(29, 7)) == 1,
            "both entries answered after the held pull");
    end

    // ALL 32 ENTRIES OUT
    // Every miss entry waits for its record; they are announced, pulled and sent back in
    // random order and with random delays.
    begin
      int answered;
      hold_returns = 1'b1;
      for (int n = 0; n < 32; n++) begin
        send_credit(queue_in_set(n, 11), n);
      end
      wait_reads_due(32);
      check(u_dut.free_count == '0, "every miss entry in use");
      notify_percent = 50;
      pull_ready_percent = 60;
      pull_latency_max = 8;
      pulls_open_max = 0;
      hold_returns = 1'b0;
      wait_idle();
      answered = 0;
      for (int n = 0; n < 32; n++) begin
        answered += int'(response_count(queue_in_set(n, 11)) == 1);
      end
      check(answered == 32, $sformatf("%0d of 32 entries answered", answered));
      check(pulls_open_max == FILL_DEPTH, $sformatf("at most %0d accepted pulls open, expected %0d",
                                                    pulls_open_max, FILL_DEPTH));
      notify_percent = 100;
      pull_ready_percent = 100;
      pull_latency_max = 1;
    end

    // FLUSH
    flush_all();

    // RANDOM TRAFFIC WITH BACKPRESSURE
    // The top's fill register also holds its responses for up to 30 cycles, so fill responses
    // wait, grow late, fill the store and are taken over by hits.
    ready_percent = 70;
    read_latency_min = 10;
    read_latency_max = 90;
    write_latency = 6;
    fill_hold_max = 30;
    notify_percent = 60;
    pull_ready_percent = 70;
    pull_latency_max = 12;
    random_traffic(3000, 3, 9);
    wait_idle();
    random_traffic(3000, 24, 3);
    wait_idle();
    fill_hold_max = 4;
    flush_all();

    // CORE RESET IN MID-TRAFFIC
    // Everything in flight is lost; an enqueue and a credit in the first cycle after the reset
    // are taken.
    -> reset_test;
    random_traffic(600, 4, 6);
    wait_idle();
    flush_all();
    check(u_dut.u_slice_cfg.cfg_mask[1] == mask[1], "masks kept over a core reset");

    // SUSTAINED LOAD
    // Half an update per cycle, alternating lanes, and half of them to queues never seen
    // before, against a record round trip of 48 cycles plus the top's 7, with each pulled
    // record sent in the cycle after its pull. The slice must take every update as offered,
    // miss about once in four cycles, and answer every hit credit within 7 cycles of its lane,
    // which leaves the top its 3 of the 10.
    begin
      longint start;
      int accepted;
      int fresh;
      int requests_before;
      ready_percent = 100;
      notify_percent = 100;
      pull_ready_percent = 100;
      pull_latency_max = 1;
      write_latency = 2;
      read_latency_min = 55;
      read_latency_max = 55;
      hit_latency_max = 0;
      for (int n = 0; n < 64; n++) begin
        send_credit(queue_in_set(n, 300), 0);
      end
      wait_idle();
      hit_latency_max = 0;
      requests_before = requests_seen;
      accepted = 0;
      fresh = 0;
      start = cycle;
      for (int n = 0; n < 2000; n++) begin
        logic [QID_W-1:0] queue;
        if (n % 2 == 0) begin
          queue = queue_in_set(fresh % 64, 320 + fresh / 64);
          fresh++;
        end else begin
          queue = queue_in_set($urandom_range(63, 0), 300);
        end
        if (n % 4 < 2) begin
          send_enqueue(queue, 20, 1000 + n, 1);
        end else begin
          send_credit(queue, 1);
        end
        accepted++;
        @(negedge clk);
      end
      begin
        real rate;
        real miss_rate;
        rate = real'(accepted) / real'(cycle - start);
        miss_rate = real'(requests_seen - requests_before) / real'(cycle - start);
        check(rate >= 0.49, $sformatf("updates per cycle under load: %0.3f", rate));
        check(miss_rate >= 0.23, $sformatf("misses per cycle under load: %0.3f", miss_rate));
        check(hit_latency_max <= 7, $sformatf("longest lane to hit response: %0d cycles", hit_latency_max));
        $display("sustained load: %0.3f updates and %0.3f misses per cycle, hit response within %0d cycles",
                 rate, miss_rate, hit_latency_max);
      end
      wait_idle();
      flush_all();
      ready_percent = 70;
      notify_percent = 60;
      pull_ready_percent = 70;
      pull_latency_max = 12;
      write_latency = 6;
    end

    // BIST EXIT
    // The queues cached before BIST are lost and read back their last written records; BIST
    // also writes its patterns over every tag, so a stale valid bit would hit on them.
    random_traffic(400, 4, 4);
    wait_idle();
    bist_sel = 1'b1;
    bist_start = 1'b1;
    @(negedge clk);
    bist_start = 1'b0;
    begin
      int waited;
      waited = 0;
      while (!bist_done && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      check(bist_done && bist_fail == '0, $sformatf("BIST done %b fail %b", bist_done, bist_fail));
    end
    bist_sel = 1'b0;
    forget_cache();
    @(negedge clk);
    for (int set = 0; set < 64; set++) begin
      check(u_dut.u_tag.valid[set] == '0 && u_dut.u_tag.lru[set] == '0, "valid bits and LRU clear after BIST");
    end
    random_traffic(400, 4, 4);
    wait_idle();
    flush_all();

    $display("fill responses: %0d sent, %0d taken over, %0d merged in the store, %0d cycles late, %0d fill slots held for room",
             store.sent, store.taken_over, store.merged, late_seen, store_full_held);
    check(store.taken_over > 100 && store.merged > 0 && late_seen > 0 && store_full_held > 0,
          "traffic took fill responses over, merged them, let them grow late and filled the store");
    check(notify_with_pull_seen > 1, $sformatf("announcements with a pull of another entry: %0d", notify_with_pull_seen));
    check(overflow_seen == 0, "every record fits a format");
    $display("merge limit model: peaks of %0d grants and %0d enqueues", model_grant_peak, model_enqueue_peak);
    check(store.past_limit == 0, "no fill response sum past 255 grants");
    check(responses_seen > 2000, $sformatf("responses seen: %0d", responses_seen));
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_slice failed");
    end
    $finish;
  end

endmodule
