// Pipeline bench: slice_in, tag, state and update, with the bench answering for the miss queue.
module tb_pipe;
  import vqc_pkg::*;
  import fill_store_model_pkg::*;

  localparam int MISS_DEPTH = 24;
  localparam int FILL_RSP_DEPTH = 4;
  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W;
  localparam int FREE_W = $clog2(MISS_DEPTH + 1);
  localparam int RESPONSE_FREE_W = $clog2(FILL_RSP_DEPTH + 1);
  localparam int MERGE_LIMIT = 253;

  typedef struct {
    int                    count;
    logic [DEPTH_W-1:0]    bytes;
    logic [POINTER_W-1:0]  first;
    logic [POINTER_W-1:0]  last;
    logic [CLASS_W-1:0]    last_class;
    logic [CREDIT_W-1:0]   credit;
    int                    grants;
    longint                ready_cycle;
    bit                    queued;
  } entry_t;

  typedef struct {
    bit                    fill;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
    longint                cycle;
  } answer_t;

  typedef struct {
    bit                    valid;
    logic [QID_W-1:0]      qid;
    logic [STATE_W-1:0]    line;
  } victim_t;

  typedef struct {
    longint                cycle;
    bit                    miss;
    logic [QID_W-1:0]      qid;
  } outcome_t;

  typedef struct {
    logic [QID_W-1:0]      qid;
    logic [OPERAND_W-1:0]  operand;
  } lane_update_t;

  typedef struct {
    longint                cycle;
    bit                    credit_hit;
    bit                    fill;
    logic [QID_W-1:0]      qid;
    int                    grants;
    logic [CREDIT_W-1:0]   credit;
    logic [13:0]           pkt_count;
  } x_op_t;

  // DUT SIGNALS
  logic                  clk = 1'b0;
  logic                  rst_n;
  logic                  bist_sel;
  logic                  upd_enq_valid;
  logic [ENQ_LANE_W-1:0] upd_enq_data;
  logic                  upd_enq_credit;
  logic                  upd_crd_valid;
  logic [CRD_LANE_W-1:0] upd_crd_data;
  logic                  upd_crd_credit;
  logic                  upd_crd_pause;
  logic [FREE_W-1:0]     free_count;
  logic                  fill_ready;
  logic [QID_W-1:0]      fill_qid;
  logic [SET_W-1:0]      fill_set;
  logic                  writeback_room;
  logic                  missq_empty;
  logic                  writeback_idle;
  logic                  ctl_flush;
  logic [SET_W-1:0]      lookup_set;
  logic [WAY_COUNT-1:0]  lookup_valid;
  logic                  flush_clear;
  logic                  sts_idle;
  logic                  issue_credit;
  logic                  issue_enqueue;
  logic                  issue_fill;
  logic                  issue_evict;
  logic [QID_W-1:0]      issue_qid;
  logic [SET_W-1:0]      issue_set;
  logic [1:0]            issue_way;
  logic [OPERAND_W-1:0]  issue_operand;
  logic [1:0]            read_enable;
  logic [1:0][SET_W:0]   read_address;
  logic                  d_credit;
  logic                  d_enqueue;
  logic                  d_fill;
  logic                  d_evict;
  logic [QID_W-1:0]      d_qid;
  logic [SET_W-1:0]      d_set;
  logic [1:0]            d_way;
  logic                  d_hit;
  logic                  d_victim_valid;
  logic [OPERAND_W-1:0]  d_operand;
  logic [STATE_W-1:0]    d_line;
  logic                  miss_valid;
  logic                  miss_enqueue;
  logic [QID_W-1:0]      miss_qid;
  logic [OPERAND_W-1:0]  miss_operand;
  logic                  fill_done;
  logic [STATE_W-1:0]    fill_record;
  logic [COUNT_W-1:0]    merge_count;
  logic [DEPTH_W-1:0]    merge_bytes;
  logic [POINTER_W-1:0]  merge_first;
  logic [POINTER_W-1:0]  merge_last;
  logic [CLASS_W-1:0]    merge_class;
  logic [CREDIT_W-1:0]   merge_credit;
  logic [COUNT_W-1:0]    merge_grants;
  logic                  victim_valid;
  logic [STATE_W-1:0]    victim_line;
  logic                  write_enable;
  logic [SET_W-1:0]      write_set;
  logic [1:0]            write_way;
  logic [STATE_W-1:0]    write_line;
  logic                  rsp_valid;
  logic [63:0]           rsp_data;
  logic                  rsp_no_hit;
  logic                  rsp_fill_credit;
  logic                  response_late;
  logic [RESPONSE_FREE_W-1:0] response_free;
  logic                  response_empty;
  logic [COUNT_W-1:0]    enqueues_applied;
  logic [3:0]            tag_bist_ce;
  logic [3:0]            tag_bist_we;
  logic [3:0][5:0]       tag_bist_addr;
  logic [3:0][27:0]      tag_bist_wdata;
  logic [3:0][27:0]      tag_bist_rdata;
  logic [3:0][63:0]      state_bist_rdata;

  // BENCH STATE
  int                    passed;
  int                    failed;
  longint                cycle;
  int                    enq_credits;
  int                    crd_credits;
  int                    room_percent;
  int                    fill_delay_min;
  int                    fill_delay_max;
  logic [STATE_W-1:0]    golden [logic [QID_W-1:0]];
  logic [STATE_W-1:0]    memory [logic [QID_W-1:0]];
  int                    unanswered [logic [QID_W-1:0]];
  answer_t               answers [logic [QID_W-1:0]][$];
  entry_t                entries [logic [QID_W-1:0]];
  logic [QID_W-1:0]      ready_queue [$];
  logic [QID_W-1:0]      issued_fills [$];
  victim_t               victims [$];
  outcome_t              outcomes [$];
  bit                    line_valid [64][4];
  logic [QID_W-1:0]      line_qid [64][4];
  logic [3:0][1:0]       lru [64];     // ways by last use, [0] the oldest
  logic [SET_W-1:0]      touch_set [$];
  logic [1:0]            touch_way [$];
  longint                touch_cycle [$];
  bit                    touch_fill [$];
  longint                last_fill_cycle;
  logic [QID_W-1:0]      last_victim;
  bit                    last_victim_valid;
  int                    victim_in_flight_seen;
  bit                    hold_fills;
  int                    standin_depth;
  int                    lane_enqueues;
  int                    lane_credits;
  longint                no_hit_cycles [$];
  x_op_t                 x_ops [$];
  fill_store_model       store;
  int                    store_size;             // entries waiting in the store in this cycle
  bit                    fill_register_busy;
  longint                fill_register_release;
  int                    fill_hold_max;
  int                    model_grants;           // grants not answered beyond the slice
  int                    model_grants_sent;      // grants of the fill response at the top
  int                    model_enqueues;         // enqueues not applied to a line
  int                    model_enqueues_done;
  bit                    grant_held;
  bit                    enqueue_held;
  int                    enqueues_merged [logic [QID_W-1:0]];
  int                    enqueues_applied_at [longint];
  int                    enq_wait;               // cycles in which the head enqueue could have issued
  int                    fill_wait;
  int                    enq_waited;             // every cycle since the head enqueue arrived
  int                    ready_after_wait_seen;
  int                    enq_wait_max;
  int                    fill_wait_max;
  bit                    pause_grants;           // the bench, as the top, answers pause requests
  int                    pause_lag_min;          // cycles from a pause request seen to the empty lane cycle
  int                    pause_lag_max;
  longint                last_gap_request;
  longint                gap_cycles [$];         // credit lane cycles left empty for a pause request
  bit                    pause_aged;             // aged term of the pause request expected in this cycle
  bit                    pause_aged_next;
  int                    pause_cycles;
  int                    gap_slots_taken;        // aged operations issued in the slot after an empty lane cycle
  longint                credit_lane [$];        // lane cycle of each credit in the input queue
  lane_update_t          sent_enqueues [$];      // updates on the lanes, in the order sent
  lane_update_t          sent_credits [$];
  int                    credit_delay_max;
  bit [2:0]              update_stages;
  bit [2:0]              fill_stages;
  int                    victim_miss_seen [5];
  int                    responses_seen;
  int                    evictions_seen;

  always #5 clk = ~clk;

  // A bench that hangs fails.
  initial begin
    #20000000;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "tb_pipe timed out");
  end

  // DUT
  slice_in #(.MISS_DEPTH(MISS_DEPTH)) u_slice_in (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (bist_sel),
    .upd_enq_valid    (upd_enq_valid),
    .upd_enq_data     (upd_enq_data),
    .upd_enq_credit   (upd_enq_credit),
    .upd_crd_valid    (upd_crd_valid),
    .upd_crd_data     (upd_crd_data),
    .upd_crd_credit   (upd_crd_credit),
    .upd_crd_pause    (upd_crd_pause),
    .free_count       (free_count),
    .fill_ready       (fill_ready),
    .fill_qid         (fill_qid),
    .fill_set         (fill_set),
    .writeback_room   (writeback_room),
    .missq_empty      (missq_empty),
    .writeback_idle   (writeback_idle),
    .response_free    (response_free),
    .response_empty   (response_empty),
    .response_late    (response_late),
    .rsp_valid        (rsp_valid),
    .rsp_fill         (rsp_data[RSP_FILL_BIT]),
    .rsp_grants       (rsp_data[RSP_GRANTS_LSB +: COUNT_W]),
    .rsp_fill_credit  (rsp_fill_credit),
    .enqueues_applied (enqueues_applied),
    .ctl_flush        (ctl_flush),
    .lookup_set       (lookup_set),
    .lookup_valid     (lookup_valid),
    .flush_clear      (flush_clear),
    .sts_idle         (sts_idle),
    .issue_credit     (issue_credit),
    .issue_enqueue    (issue_enqueue),
    .issue_fill       (issue_fill),
    .issue_evict      (issue_evict),
    .issue_qid        (issue_qid),
    .issue_set        (issue_set),
    .issue_way        (issue_way),
    .issue_operand    (issue_operand)
  );

  tag u_tag (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (bist_sel),
    .flush_clear    (flush_clear),
    .issue_credit   (issue_credit),
    .issue_enqueue  (issue_enqueue),
    .issue_fill     (issue_fill),
    .issue_evict    (issue_evict),
    .issue_qid      (issue_qid),
    .issue_set      (issue_set),
    .issue_way      (issue_way),
    .issue_operand  (issue_operand),
    .lookup_set     (lookup_set),
    .lookup_valid   (lookup_valid),
    .read_enable    (read_enable),
    .read_address   (read_address),
    .d_credit       (d_credit),
    .d_enqueue      (d_enqueue),
    .d_fill         (d_fill),
    .d_evict        (d_evict),
    .d_qid          (d_qid),
    .d_set          (d_set),
    .d_way          (d_way),
    .d_hit          (d_hit),
    .d_victim_valid (d_victim_valid),
    .d_operand      (d_operand),
    .bist_sel       (bist_sel),
    .bist_ce        (tag_bist_ce),
    .bist_we        (tag_bist_we),
    .bist_addr      (tag_bist_addr),
    .bist_wdata     (tag_bist_wdata),
    .bist_rdata     (tag_bist_rdata)
  );

  state u_state (
    .clk          (clk),
    .bist_sel     (bist_sel),
    .read_enable  (read_enable),
    .read_address (read_address),
    .d_pair       (d_way[1]),
    .d_line       (d_line),
    .write_enable (write_enable),
    .write_set    (write_set),
    .write_way    (write_way),
    .write_line   (write_line),
    .bist_ren     (4'd0),
    .bist_wen     (4'd0),
    .bist_raddr   ('0),
    .bist_waddr   ('0),
    .bist_wdata   ('0),
    .bist_rdata   (state_bist_rdata)
  );

  update #(.FILL_RSP_DEPTH(FILL_RSP_DEPTH)) u_update (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (bist_sel),
    .d_credit         (d_credit),
    .d_enqueue        (d_enqueue),
    .d_fill           (d_fill),
    .d_evict          (d_evict),
    .d_qid            (d_qid),
    .d_set            (d_set),
    .d_way            (d_way),
    .d_hit            (d_hit),
    .d_victim_valid   (d_victim_valid),
    .d_operand        (d_operand),
    .d_line           (d_line),
    .miss_valid       (miss_valid),
    .miss_enqueue     (miss_enqueue),
    .miss_qid         (miss_qid),
    .miss_operand     (miss_operand),
    .fill_done        (fill_done),
    .fill_record      (fill_record),
    .merge_count      (merge_count),
    .merge_bytes      (merge_bytes),
    .merge_first      (merge_first),
    .merge_last       (merge_last),
    .merge_class      (merge_class),
    .merge_credit     (merge_credit),
    .merge_grants     (merge_grants),
    .victim_valid     (victim_valid),
    .victim_line      (victim_line),
    .rsp_no_hit       (rsp_no_hit),
    .rsp_fill_credit  (rsp_fill_credit),
    .response_free    (response_free),
    .response_empty   (response_empty),
    .response_late    (response_late),
    .enqueues_applied (enqueues_applied),
    .write_enable     (write_enable),
    .write_set        (write_set),
    .write_way        (write_way),
    .write_line       (write_line),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data)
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
    logic [STATE_W-1:0] line;
    line = golden.exists(qid) ? golden[qid] : '0;
    line[ST_QID_LSB +: QID_W] = qid;
    return line;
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

  // GOLDEN MODEL AT L
  // Updates are applied in the order in which the arbiter issues them.
  always @(posedge clk) begin
    if (rst_n && !bist_sel) begin
      int way;
      bit hit;
      logic [STATE_W-1:0] line;
      logic [QID_W-1:0] qid;
      qid = issue_qid;
      commit_uses();

      // expected victim, before this edge's LRU changes
      if (issue_fill) begin
        int set;
        int expected_way;
        bit all_valid;
        set = int'(issue_set);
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
        check(int'(u_tag.victim_way) == expected_way,
              $sformatf("fill of %h picks way %0d, expected %0d", qid, u_tag.victim_way, expected_way));
        check(u_tag.victim_valid == all_valid, "victim valid flag");
        if (all_valid) begin
          // victim updates in flight sit in T or D
          if (((u_tag.t_credit || u_tag.t_enqueue) && u_tag.t_qid == line_qid[set][expected_way])
              || ((d_credit || d_enqueue) && d_qid == line_qid[set][expected_way])) begin
            victim_in_flight_seen++;
          end
          last_victim = line_qid[set][expected_way];
          last_victim_valid = 1'b1;
          victims.push_back('{1'b1, line_qid[set][expected_way], state_of(line_qid[set][expected_way])});
        end else begin
          last_victim_valid = 1'b0;
          victims.push_back('{1'b0, '0, '0});
        end
        last_fill_cycle = cycle;
        line_valid[set][expected_way] = 1'b1;
        line_qid[set][expected_way] = qid;
        add_use(issue_set, expected_way, 1'b1);
        if (enqueues_merged.exists(qid)) begin
          enqueues_applied_at[cycle + 3] = enqueues_merged[qid];
          enqueues_merged.delete(qid);
        end
        if (unanswered.exists(qid) && unanswered[qid] > 0) begin
          line = state_of(qid);
          x_ops.push_back('{cycle + 3, 1'b0, 1'b1, qid, unanswered[qid], line[ST_CREDIT_LSB +: CREDIT_W],
                            saturated(line[ST_PKT_COUNT_LSB +: PKT_COUNT_W])});
          unanswered[qid] = 0;
        end
      end

      if (issue_evict) begin
        check(line_valid[issue_set][issue_way], "eviction of a valid line");
        victims.push_back('{1'b1, line_qid[issue_set][issue_way],
                            state_of(line_qid[issue_set][issue_way])});
        line_valid[issue_set][issue_way] = 1'b0;
      end

      if (issue_credit || issue_enqueue) begin
        hit = resident(qid, way);
        outcomes.push_back('{cycle + 3, !hit, qid});
        if (hit) begin
          add_use(issue_set, way, 1'b0);
        end
        if (last_victim_valid && qid == last_victim && cycle > last_fill_cycle
            && cycle <= last_fill_cycle + 4) begin
          victim_miss_seen[cycle - last_fill_cycle]++;
        end
        line = state_of(qid);
        if (issue_enqueue) begin
          logic [PKT_COUNT_W-1:0] count;
          if (hit) begin
            enqueues_applied_at[cycle + 3] = 1;
          end else begin
            enqueues_merged[qid] = (enqueues_merged.exists(qid) ? enqueues_merged[qid] : 0) + 1;
          end
          count = line[ST_PKT_COUNT_LSB +: PKT_COUNT_W];
          line[ST_CLASS_LSB +: CLASS_W] = issue_operand[0 +: CLASS_W];
          line[ST_PKT_COUNT_LSB +: PKT_COUNT_W] = (count == '1) ? count : count + 1'b1;
          line[ST_DEPTH_LSB +: DEPTH_W] = line[ST_DEPTH_LSB +: DEPTH_W]
                                        + DEPTH_W'(issue_operand[CLASS_W +: LENGTH_W]);
          line[ST_TAIL_LSB +: POINTER_W] = issue_operand[CLASS_W + LENGTH_W +: POINTER_W];
          if (count == '0) begin
            line[ST_HEAD_LSB +: POINTER_W] = issue_operand[CLASS_W + LENGTH_W +: POINTER_W];
          end
        end else begin
          line[ST_CREDIT_LSB +: CREDIT_W] = line[ST_CREDIT_LSB +: CREDIT_W]
                                          + CREDIT_W'(signed'(issue_operand[GRANT_W-1:0]));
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

  // ARBITER RULES
  // The bench keeps its own counts of the queues and of the updates in flight.
  always @(posedge clk) begin
    if (!rst_n || bist_sel) begin
      lane_enqueues = 0;
      lane_credits = 0;
      enq_wait = 0;
      fill_wait = 0;
      enq_waited = 0;
      pause_aged_next = 1'b0;
      sent_enqueues.delete();
      sent_credits.delete();
      update_stages = '0;
      fill_stages = '0;
      credit_lane.delete();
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
      bit enqueue_aged;
      bit fill_aged;
      in_flight = int'(update_stages[0]) + int'(update_stages[1]) + int'(update_stages[2]);
      credit_ok = lane_credits > 0 && !grant_held && int'(free_count) > in_flight;
      enqueue_ok = lane_enqueues > 0 && !enqueue_held && int'(free_count) > in_flight + 4;
      fills_in_flight = int'(fill_stages[0]) + int'(fill_stages[1]) + int'(fill_stages[2]);
      fill_ok = fill_ready && writeback_room && store_size + fills_in_flight < FILL_RSP_DEPTH;
      enqueue_aged = enqueue_ok && enq_wait >= 8;
      fill_aged = fill_ok && fill_wait >= 8;
      check(int'(issue_credit) + int'(issue_enqueue) + int'(issue_fill) + int'(issue_evict) <= 1,
            "one issue per cycle");
      check(!issue_credit || credit_ok, "credit issued only with a queue entry and free miss entries");
      check(!issue_enqueue || enqueue_ok, "enqueue issued only with the credit reserve free");
      check(!issue_fill || fill_ok, "fill issued only with its record, writeback room and store room");
      check(!credit_ok || issue_credit, "credits always go first");
      if (!credit_ok && fill_aged) begin
        check(issue_fill, "an aged fill takes a slot that no credit needs");
      end else if (!credit_ok && enqueue_aged) begin
        check(issue_enqueue, "an aged enqueue goes ahead of a fill");
      end else if (!credit_ok && fill_ok) begin
        check(issue_fill, "a fill goes ahead of enqueues");
      end else if (!credit_ok && enqueue_ok) begin
        check(issue_enqueue, "an enqueue takes a free slot");
      end
      if (enqueue_ok && enq_wait < 8 && enq_waited >= 8 && credit_ok) begin
        ready_after_wait_seen++;
      end
      if (lane_closed(cycle - 1) && ((issue_enqueue && enqueue_aged) || (issue_fill && fill_aged))) begin
        gap_slots_taken++;
      end
      if (issue_enqueue && enq_wait_max < enq_wait) begin
        enq_wait_max = enq_wait;
      end
      if (upd_crd_valid) begin
        credit_lane.push_back(cycle);
      end
      if (issue_credit) begin
        if (credit_delay_max < int'(cycle - credit_lane[0])) begin
          credit_delay_max = int'(cycle - credit_lane[0]);
        end
        void'(credit_lane.pop_front());
      end
      if (issue_enqueue) begin
        check(sent_enqueues.size() > 0 && issue_qid == sent_enqueues[0].qid && issue_operand == sent_enqueues[0].operand,
              "enqueue at L as it was sent on the lane");
        void'(sent_enqueues.pop_front());
      end
      if (issue_credit) begin
        check(sent_credits.size() > 0 && issue_qid == sent_credits[0].qid
              && issue_operand[GRANT_W-1:0] == sent_credits[0].operand[GRANT_W-1:0],
              "credit at L as it was sent on the lane");
        void'(sent_credits.pop_front());
      end
      enq_wait = (lane_enqueues == 0 || issue_enqueue) ? 0 : enq_wait + int'(enqueue_ok);
      fill_wait = (!fill_ready || issue_fill) ? 0 : fill_wait + int'(fill_ok);
      enq_waited = (lane_enqueues == 0 || issue_enqueue) ? 0 : enq_waited + 1;
      pause_aged_next = enq_wait >= 8 || fill_wait >= 8;
      lane_enqueues += int'(upd_enq_valid) - int'(issue_enqueue);
      lane_credits += int'(upd_crd_valid) - int'(issue_credit);
      update_stages = {update_stages[1:0], issue_credit || issue_enqueue};
      fill_stages = {fill_stages[1:0], issue_fill};

      // Merge limits, from the ports: a grant counts from the edge after its lane credit until
      // its hit response leaves or the fill credit of its fill response returns, and an enqueue
      // until the cycle after it reaches a line. The flags lag the counts by an edge.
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
    end
  end

  // THE TOP'S ANSWER TO A PAUSE REQUEST
  // A request seen high leaves one cycle of the credit lane empty a few cycles later, at most
  // once in 8 cycles.
  always @(posedge clk) begin
    if (!rst_n) begin
      gap_cycles.delete();
      last_gap_request = -8;
    end else if (upd_crd_pause && pause_grants && cycle >= last_gap_request + 8) begin
      gap_cycles.push_back(cycle + longint'($urandom_range(pause_lag_max, pause_lag_min)));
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

  // RESPONSES THAT ARE NOT MADE
  // A credit that missed says so in the cycle its response would have left W.
  always @(posedge clk) begin
    if (rst_n) begin
      bit no_hit_due;
      no_hit_due = no_hit_cycles.size() > 0 && no_hit_cycles[0] == cycle;
      check(rsp_no_hit == no_hit_due, "no-hit report of a credit that missed");
      check(!(rsp_valid && !rsp_data[RSP_FILL_BIT] && rsp_no_hit), "no hit response together with a no-hit report");
      if (no_hit_due) begin
        void'(no_hit_cycles.pop_front());
      end
    end
  end

  // FILL RESPONSE STORE AND THE TOP'S FILL REGISTER
  // The store model takes the operation at X in each cycle and says which response W shows
  // next. The top's fill register holds each fill response for a few cycles and then returns
  // the credit with a one-cycle pulse.
  always @(posedge clk) begin
    if (!rst_n) begin
      store.reset();
      x_ops.delete();
      fill_register_busy = 1'b0;
    end else if (!bist_sel) begin
      x_op_t op;
      response_t response;
      check(upd_crd_pause == (pause_aged || store.late(cycle)),
            $sformatf("pause request %b, expected %b for an aged operation and %b for a late response",
                      upd_crd_pause, pause_aged, store.late(cycle)));
      pause_cycles += int'(upd_crd_pause);
      check(response_empty == (store.waiting.size() == 0), "store empty flag");
      op = '{cycle, 1'b0, 1'b0, '0, 0, '0, '0};
      if (x_ops.size() > 0 && x_ops[0].cycle == cycle) begin
        op = x_ops.pop_front();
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
        fill_register_release = cycle + longint'($urandom_range(fill_hold_max, 1));
      end
    end
  end

  // The arbiter rules read the store's size in the cycle from here, away from the edge at which
  // the model changes.
  always @(negedge clk) begin
    store_size = store.waiting.size();
    pause_aged = pause_aged_next;
    rsp_fill_credit <= 1'b0;
    if (rst_n && fill_register_busy && cycle >= fill_register_release) begin
      rsp_fill_credit <= 1'b1;
      fill_register_busy = 1'b0;
    end
  end

  // MISS QUEUE STAND-IN
  always @(posedge clk) begin
    if (!rst_n) begin
      entries.delete();
      ready_queue.delete();
      issued_fills.delete();
    end else begin
      if (outcomes.size() > 0 && outcomes[0].cycle == cycle) begin
        check(miss_valid == outcomes[0].miss, $sformatf("hit or miss of %h at X", outcomes[0].qid));
        if (outcomes[0].miss) begin
          check(miss_qid == outcomes[0].qid, "miss queue ID");
        end
        void'(outcomes.pop_front());
      end else begin
        check(!miss_valid, "miss without an update at X");
      end

      if (miss_valid) begin
        logic [QID_W-1:0] qid;
        qid = miss_qid;
        if (!entries.exists(qid)) begin
          entries[qid] = '{0, '0, '0, '0, '0, '0, 0,
                           cycle + longint'($urandom_range(fill_delay_max, fill_delay_min)), 1'b0};
          check(entries.num() <= standin_depth, "miss entries never run out");
        end
        if (miss_enqueue) begin
          if (entries[qid].count == 0) begin
            entries[qid].first = miss_operand[CLASS_W + LENGTH_W +: POINTER_W];
          end
          entries[qid].count++;
          entries[qid].bytes += DEPTH_W'(miss_operand[CLASS_W +: LENGTH_W]);
          entries[qid].last = miss_operand[CLASS_W + LENGTH_W +: POINTER_W];
          entries[qid].last_class = miss_operand[0 +: CLASS_W];
        end else begin
          entries[qid].grants++;
          entries[qid].credit += CREDIT_W'(signed'(miss_operand[GRANT_W-1:0]));
        end
      end

      if (fill_done) begin
        check(issued_fills.size() > 0, "fill at X was issued");
        entries.delete(issued_fills[0]);
        void'(issued_fills.pop_front());
      end

      if (issue_fill) begin
        check(ready_queue.size() > 0 && issue_qid == ready_queue[0], "fill issues the ready record");
        issued_fills.push_back(ready_queue[0]);
        void'(ready_queue.pop_front());
      end

      foreach (entries[qid]) begin
        if (!entries[qid].queued && entries[qid].ready_cycle <= cycle && !hold_fills) begin
          entries[qid].queued = 1'b1;
          ready_queue.push_back(qid);
        end
      end
    end
  end

  // Outputs of the stand-in change only after an edge, as from flops.
  always @(negedge clk) begin
    logic [QID_W-1:0] qid;
    logic [STATE_W-1:0] record;
    free_count <= FREE_W'(standin_depth - entries.num());
    fill_ready <= ready_queue.size() > 0;
    fill_qid <= ready_queue.size() > 0 ? ready_queue[0] : '0;
    fill_set <= ready_queue.size() > 0 ? queue_set(ready_queue[0]) : '0;
    missq_empty <= entries.num() == 0;
    writeback_room <= $urandom_range(99, 0) < room_percent;
    if (issued_fills.size() > 0) begin
      qid = issued_fills[0];
      record = memory.exists(qid) ? memory[qid] : '0;
      fill_record <= record;
      merge_count <= COUNT_W'(entries[qid].count);
      merge_bytes <= entries[qid].bytes;
      merge_first <= entries[qid].first;
      merge_last <= entries[qid].last;
      merge_class <= entries[qid].last_class;
      merge_credit <= entries[qid].credit;
      merge_grants <= COUNT_W'(entries[qid].grants);
    end else begin
      fill_record <= 'x;
      merge_count <= 'x;
      merge_grants <= 'x;
    end
  end

  // VICTIMS AND WRITEBACKS
  always @(posedge clk) begin
    if (rst_n && (victim_valid || fill_done)) begin
      logic [STATE_W-1:0] record;
      check(victims.size() > 0, "victim at X was expected");
      if (victims.size() > 0) begin
        check(victim_valid == victims[0].valid, "victim valid at X");
        if (victim_valid) begin
          check(victim_line === victims[0].line,
                $sformatf("victim line of %h: %h, expected %h", victims[0].qid, victim_line, victims[0].line));
          record = victim_line;
          record[ST_QID_LSB +: QID_W] = '0;
          memory[victim_line[ST_QID_LSB +: QID_W]] = record;
          evictions_seen++;
        end
        void'(victims.pop_front());
      end
    end
  end

  // RESPONSES
  always @(posedge clk) begin
    if (rst_n && rsp_valid) begin
      logic [QID_W-1:0] qid;
      qid = rsp_data[RSP_QID_LSB +: QID_W];
      responses_seen++;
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

  // LANE CREDITS
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
    while (enq_credits == 0) begin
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
    while (crd_credits == 0 || lane_closed(cycle)) begin
      @(negedge clk);
    end
    upd_crd_valid = 1'b1;
    upd_crd_data = {GRANT_W'(grant), qid};
    sent_credits.push_back('{qid, OPERAND_W'(GRANT_W'(grant))});
    @(negedge clk);
    upd_crd_valid = 1'b0;
    upd_crd_data = 'x;
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    repeat (2) @(negedge clk);
    while (!(sts_idle && entries.num() == 0) && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    check(waited < 5000, "slice went idle");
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
    seen = evictions_seen;
    ctl_flush = 1'b1;
    @(negedge clk);
    ctl_flush = 1'b0;
    check(!sts_idle, "idle falls after the flush request");
    wait_idle();
    check(evictions_seen - seen == lines,
          $sformatf("flush wrote back %0d lines, expected %0d", evictions_seen - seen, lines));
    for (int set = 0; set < 64; set++) begin
      check(u_tag.valid[set] == '0 && u_tag.lru[set] == '0, "valid bits and LRU clear after the flush");
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
      end
      lru[set] = LRU_START;
    end
  endtask

  task automatic check_memory();
    foreach (golden[qid]) begin
      logic [STATE_W-1:0] expected;
      expected = golden[qid];
      expected[ST_QID_LSB +: QID_W] = '0;
      check(memory.exists(qid) && memory[qid] == expected, $sformatf("record of %h after the flush", qid));
    end
    foreach (unanswered[qid]) begin
      check(unanswered[qid] == 0, $sformatf("grants of %h left unanswered", qid));
    end
    foreach (answers[qid]) begin
      check(answers[qid].size() == 0, $sformatf("responses of %h missing", qid));
    end
    check(store.waiting.size() == 0 && x_ops.size() == 0, "no fill response left waiting");
  endtask

  // RANDOM TRAFFIC
  // Few queues over few sets, so lines are evicted and refetched all the time.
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

  initial begin
    logic [QID_W-1:0] queue_a;
    logic [QID_W-1:0] set_queues [4];
    int victim_way;
    longint sent;
    passed = 0;
    failed = 0;
    store = new(FILL_RSP_DEPTH);
    store_size = 0;
    fill_register_busy = 1'b0;
    fill_hold_max = 4;
    cycle = 0;
    rst_n = 1'b0;
    bist_sel = 1'b0;
    ctl_flush = 1'b0;
    upd_enq_valid = 1'b0;
    upd_crd_valid = 1'b0;
    upd_enq_data = 'x;
    upd_crd_data = 'x;
    writeback_idle = 1'b1;
    room_percent = 100;
    fill_delay_min = 20;
    fill_delay_max = 20;
    last_victim_valid = 1'b0;
    last_fill_cycle = 0;
    victim_in_flight_seen = 0;
    hold_fills = 1'b0;
    standin_depth = MISS_DEPTH;
    enq_wait_max = 0;
    ready_after_wait_seen = 0;
    pause_grants = 1'b1;
    pause_lag_min = 2;
    pause_lag_max = 2;
    pause_aged = 1'b0;
    pause_cycles = 0;
    gap_slots_taken = 0;
    credit_delay_max = 0;
    victim_miss_seen = '{default: 0};
    responses_seen = 0;
    evictions_seen = 0;
    tag_bist_ce = '0;
    tag_bist_we = '0;
    tag_bist_addr = '0;
    tag_bist_wdata = '0;
    for (int set = 0; set < 64; set++) begin
      lru[set] = LRU_START;
      for (int way = 0; way < 4; way++) begin
        line_valid[set][way] = 1'b0;
        line_qid[set][way] = '0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // HIT UPDATE AND RESPONSE
    // The first enqueue misses and installs the queue; the credit then hits.
    queue_a = queue_in_set(5, 3);
    send_enqueue(queue_a, 100, 77, 2);
    wait_idle();
    check(u_tag.valid[5] != '0, "miss installed the queue");
    sent = cycle;
    send_credit(queue_a, 12);
    while (!rsp_valid) begin
      @(negedge clk);
    end
    check(cycle - sent == 5, $sformatf("lane to response %0d cycles, expected 5", cycle - sent));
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

    // PACKET COUNT HELD IN RESPONSES
    // A record near the response field's limit answers the fill and the hits that follow.
    begin
      logic [QID_W-1:0] queue_big;
      logic [STATE_W-1:0] record;
      queue_big = queue_in_set(20, 7);
      record = '0;
      record[ST_PKT_COUNT_LSB +: PKT_COUNT_W] = 18'd16382;
      record[ST_CREDIT_LSB +: CREDIT_W] = 24'h000100;
      memory[queue_big] = record;
      golden[queue_big] = record;
      send_credit(queue_big, 3);
      wait_idle();
      for (int n = 0; n < 3; n++) begin
        send_enqueue(queue_big, 1, 800 + n, 0);
        send_credit(queue_big, 1);
      end
      wait_idle();
      check(golden[queue_big][ST_PKT_COUNT_LSB +: PKT_COUNT_W] == 18'd16385, "packet count passed the response limit");
    end

    // FILL WITH VICTIM UPDATES IN FLIGHT AND MISSES ON THE VICTIM
    // Four queues fill set 9 and a fifth misses there. Its record is held back until two
    // credits to the victim are on the lanes, so they sit in T and D when the fill issues, and
    // four enqueues to the victim issue in the four slots after it.
    for (int n = 0; n < 4; n++) begin
      set_queues[n] = queue_in_set(9, 40 + n);
      send_enqueue(set_queues[n], 10 + n, 300 + n, 1);
      wait_idle();
    end
    fill_delay_min = 1;
    fill_delay_max = 1;
    for (int round = 0; round < 4; round++) begin
      logic [QID_W-1:0] victim;
      victim_way = int'(use_order(9, 1'b0)[0]);
      victim = line_qid[9][victim_way];
      hold_fills = 1'b1;
      send_enqueue(queue_in_set(9, 60 + round), 5, 400 + round, 3);
      repeat (8) @(negedge clk);
      fork
        begin
          send_credit(victim, round + 1);
          send_credit(victim, -round);
        end
        begin
          @(posedge clk);
          hold_fills = 1'b0;
        end
        begin
          @(negedge clk);
          for (int n = 0; n < 4; n++) begin
            send_enqueue(victim, n + 1, 500 + n, 4);
          end
        end
      join
      wait_idle();
    end
    check(victim_in_flight_seen == 4, $sformatf("fills with victim updates in T and D: %0d of 4", victim_in_flight_seen));
    for (int d = 1; d <= 4; d++) begin
      check(victim_miss_seen[d] >= 4, $sformatf("misses on the victim %0d cycles after its fill: %0d of 4", d, victim_miss_seen[d]));
    end

    // AGE BOUND
    // A credit on every cycle to a cached queue, with enqueues waiting behind them. Every credit
    // issues in the cycle after its lane cycle. Each enqueue is passed over 8 times, asks for an
    // empty credit cycle, which comes 2 cycles after the request, and takes the slot after it.
    begin
      int taken_before;
      enq_wait_max = 0;
      credit_delay_max = 0;
      taken_before = gap_slots_taken;
      fork
        for (int n = 0; n < 200; n++) begin
          send_credit(queue_a, 1);
        end
        for (int n = 0; n < 12; n++) begin
          send_enqueue(queue_a, 1, 700 + n, 1);
        end
      join
      wait_idle();
      check(credit_delay_max == 1, $sformatf("longest credit wait at L: %0d cycles, expected 1", credit_delay_max));
      check(gap_slots_taken - taken_before == 12,
            $sformatf("aged enqueues in the slot after an empty credit cycle: %0d of 12", gap_slots_taken - taken_before));
      check(enq_wait_max == 11, $sformatf("longest enqueue wait under credits: %0d, expected 11", enq_wait_max));
    end

    // AGE AFTER A WAIT FOR MISS ENTRIES
    // Three held fills leave too few entries for the credit reserve while credits flow, so an
    // enqueue waits. When the fills free their entries it must not pass a credit at once.
    standin_depth = 10;
    hold_fills = 1'b1;
    for (int n = 0; n < 3; n++) begin
      send_enqueue(queue_in_set(30 + n, 50), 1, 900 + n, 0);
    end
    fork
      for (int n = 0; n < 80; n++) begin
        send_credit(queue_a, 1);
      end
      for (int n = 0; n < 3; n++) begin
        send_enqueue(queue_a, 1, 950 + n, 0);
      end
      begin
        repeat (16) @(negedge clk);
        hold_fills = 1'b0;
      end
    join
    wait_idle();
    standin_depth = MISS_DEPTH;
    check(ready_after_wait_seen > 0, $sformatf("enqueues ready after a long wait with a credit waiting: %0d", ready_after_wait_seen));

    // FLUSH
    flush_all();
    check_memory();

    // RANDOM TRAFFIC WITH WRITEBACK BACKPRESSURE
    // The top's fill register holds its responses for up to 30 cycles, so that fill responses
    // wait in the store, fill it and are taken over by hits.
    fill_delay_min = 5;
    fill_delay_max = 40;
    room_percent = 70;
    fill_hold_max = 30;
    pause_lag_min = 1;
    pause_lag_max = 5;
    random_traffic(3000, 3, 9);
    wait_idle();
    random_traffic(2000, 16, 3);
    wait_idle();
    standin_depth = 7;
    random_traffic(1500, 32, 4);
    wait_idle();
    standin_depth = MISS_DEPTH;
    fill_hold_max = 4;
    flush_all();
    check_memory();

    // BIST EXIT
    // Lines cached before BIST are lost; their queues read back their last written records.
    random_traffic(400, 4, 4);
    wait_idle();
    bist_sel = 1'b1;
    @(negedge clk);
    for (int set = 0; set < 64; set++) begin
      tag_bist_ce = '1;
      tag_bist_we = '1;
      tag_bist_addr = {4{6'(set)}};
      for (int way = 0; way < 4; way++) begin
        tag_bist_wdata[way] = 28'(line_qid[set][way]);
      end
      @(negedge clk);
    end
    tag_bist_ce = '0;
    tag_bist_we = '0;
    bist_sel = 1'b0;
    for (int set = 0; set < 64; set++) begin
      lru[set] = LRU_START;
      for (int way = 0; way < 4; way++) begin
        if (line_valid[set][way]) begin
          golden[line_qid[set][way]] = memory.exists(line_qid[set][way]) ? memory[line_qid[set][way]] : '0;
        end
        line_valid[set][way] = 1'b0;
      end
    end
    touch_set.delete();
    touch_way.delete();
    touch_cycle.delete();
    touch_fill.delete();
    @(negedge clk);
    for (int set = 0; set < 64; set++) begin
      check(u_tag.valid[set] == '0 && u_tag.lru[set] == '0, "valid bits and LRU clear after BIST");
    end
    random_traffic(400, 4, 4);
    wait_idle();
    flush_all();
    check_memory();

    check(responses_seen > 1000, $sformatf("responses seen: %0d", responses_seen));
    $display("fill responses: %0d sent, %0d taken over, %0d merged in the store",
             store.sent, store.taken_over, store.merged);
    check(store.taken_over > 50, $sformatf("fill responses taken over: %0d", store.taken_over));
    check(store.past_limit == 0, "no fill response sum past 255 grants");
    $display("pause requests: %0d cycles high, %0d aged operations in the slot after an empty credit cycle",
             pause_cycles, gap_slots_taken);
    check(pause_cycles > 0 && gap_slots_taken > 12, "traffic raised pause requests and aged operations took the empty cycles");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "tb_pipe failed");
    end
    $finish;
  end

endmodule
