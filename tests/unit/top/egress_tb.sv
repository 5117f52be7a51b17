// Unit bench of the response port: hit and fill queues, absorption of fills by hits, order and credits.
module egress_tb;
  import vqc_pkg::*;

  localparam int HIT_SLOTS = 8;
  localparam int FILL_SLOTS = 4;
  localparam int QUEUES_PER_SLICE = 3;

  typedef struct {
    logic [QID_W-1:0]           qid;
    int                         order;
    logic                       fill;
    int                         grants;
    logic [RSP_PKT_COUNT_W-1:0] pkt_count;
  } response_t;

  logic                         clk;
  logic                         rst_n;
  logic [SLICE_COUNT-1:0]       slice_rsp_valid;
  logic [SLICE_COUNT-1:0][63:0] slice_rsp_data;
  logic [SLICE_COUNT-1:0]       rsp_hit_credit;
  logic [SLICE_COUNT-1:0]       rsp_fill_credit;
  logic                         rsp_valid;
  logic                         rsp_ready;
  logic [63:0]                  rsp_data;
  logic                         merge_sat;
  logic                         idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          send_percent;
  int          fill_percent;
  int          ready_percent;
  int          fill_grants_limit;
  int          hit_slots[SLICE_COUNT];
  int          fill_slots[SLICE_COUNT];
  int          next_sequence[logic [QID_W-1:0]];
  int          last_out[logic [QID_W-1:0]];
  response_t   produced[logic [QID_W-1:0]][$];   // responses sent by the slices, not yet accounted
  int          responses_out;
  int          absorbed_total;
  int          merge_sat_seen;
  int          collisions;      // a fill held back on the edge where a hit absorbs it
  logic        held_valid;
  logic [63:0] held_data;

  egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .rsp_hit_credit  (rsp_hit_credit),
    .rsp_fill_credit (rsp_fill_credit),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .merge_sat       (merge_sat),
    .idle            (idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  function automatic logic [63:0] random64();
    logic [63:0] mixed;
    random_state = random_state + 64'h9E37_79B9_7F4A_7C15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94D0_49BB_1331_11EB;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int limit);
    return int'(random64() % 64'(limit));
  endfunction

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Each slice owns a few queues, so fills and hits of one queue meet often.
  function automatic logic [QID_W-1:0] queue_of(int slice, int index);
    return QID_W'(slice * 16 + index + 1);
  endfunction

  function automatic logic [63:0] pack(response_t item);
    logic [63:0] word;
    word = '0;
    word[RSP_QID_LSB +: QID_W] = item.qid;
    word[RSP_GRANTS_LSB +: COUNT_W] = COUNT_W'(item.grants);
    word[RSP_FILL_BIT] = item.fill;
    word[RSP_CREDIT_LSB +: CREDIT_W] = CREDIT_W'(item.order);
    word[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W] = item.pkt_count;
    return word;
  endfunction

  // The credit field carries a per-queue order number, so the order of states is visible.
  function automatic response_t make_response(int slice, logic fill, int grants);
    response_t item;
    item.qid = queue_of(slice, random_below(QUEUES_PER_SLICE));
    if (!next_sequence.exists(item.qid)) begin
      next_sequence[item.qid] = 1;
    end
    item.order = next_sequence[item.qid];
    next_sequence[item.qid]++;
    item.fill = fill;
    item.grants = grants;
    item.pkt_count = RSP_PKT_COUNT_W'(random64());
    return item;
  endfunction

  // SLICE MODEL
  // A slice sends a response only with a slot of its kind and gets the slot back by credit.
  task automatic send(int slice, logic fill, int grants, logic [QID_W-1:0] qid, bit fixed_queue);
    response_t item;
    item = make_response(slice, fill, grants);
    if (fixed_queue) begin
      next_sequence[item.qid]--;
      item.qid = qid;
      if (!next_sequence.exists(qid)) begin
        next_sequence[qid] = 1;
      end
      item.order = next_sequence[qid];
      next_sequence[qid]++;
    end
    if (fill) begin
      fill_slots[slice]--;
    end else begin
      hit_slots[slice]--;
    end
    produced[item.qid].push_back(item);
    slice_rsp_valid[slice] = 1'b1;
    slice_rsp_data[slice] = pack(item);
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (rsp_hit_credit[s]) begin
          hit_slots[s]++;
        end
        if (rsp_fill_credit[s]) begin
          fill_slots[s]++;
        end
        check(hit_slots[s] <= HIT_SLOTS && fill_slots[s] <= FILL_SLOTS, "no credit returned twice");
      end
    end
  end

  // OUTPUT MONITOR
  // A hit must carry its own grant and every earlier fill of its queue that has not left.
  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      if (held_valid) begin
        check(rsp_valid && rsp_data == held_data, "response held while not taken");
      end
      held_valid <= rsp_valid && !rsp_ready;
      held_data <= rsp_data;
      if (merge_sat) begin
        merge_sat_seen++;
      end
      if (u_egress.out_free && !u_egress.hit_any && |u_egress.fill_grant
          && u_egress.fill_blocked[u_egress.fill_index]) begin
        collisions++;
      end
      if (rsp_valid && rsp_ready) begin
        account(rsp_data);
      end
    end
  end

  task automatic account(logic [63:0] word);
    logic [QID_W-1:0] qid;
    int               order;
    int               expected_grants;
    int               index;
    response_t        item;

    qid = word[RSP_QID_LSB +: QID_W];
    order = int'(word[RSP_CREDIT_LSB +: CREDIT_W]);
    responses_out++;
    if (!last_out.exists(qid)) begin
      last_out[qid] = 0;
    end
    check(order > last_out[qid], "per-queue order of responses");
    last_out[qid] = order;
    index = -1;
    for (int i = 0; i < produced[qid].size(); i++) begin
      if (produced[qid][i].order == order) begin
        index = i;
      end
    end
    check(index >= 0, "response matches one sent by a slice");
    if (index < 0) begin
      return;
    end
    item = produced[qid][index];
    check(word[RSP_FILL_BIT] == item.fill, "fill bit kept");
    check(word[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W] == item.pkt_count, "packet count kept");
    if (item.fill) begin
      check(int'(word[RSP_GRANTS_LSB +: COUNT_W]) == item.grants, "fill response grants unchanged");
      produced[qid].delete(index);
    end else begin
      expected_grants = item.grants;
      for (int i = index - 1; i >= 0; i--) begin
        if (produced[qid][i].fill) begin
          expected_grants += produced[qid][i].grants;
          absorbed_total++;
        end
      end
      if (expected_grants > 255) begin
        expected_grants = 255;
      end
      check(int'(word[RSP_GRANTS_LSB +: COUNT_W]) == expected_grants, "hit grants include the absorbed fills");
      for (int i = index; i >= 0; i--) begin
        produced[qid].delete(i);
      end
    end
  endtask

  // DRIVER
  task automatic run(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      slice_rsp_valid = '0;
      rsp_ready = random_below(100) < ready_percent;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (random_below(100) < send_percent) begin
          if (random_below(100) < fill_percent) begin
            if (fill_slots[s] > 0) begin
              send(s, 1'b1, 1 + random_below(fill_grants_limit), '0, 1'b0);
            end
          end else if (hit_slots[s] > 0) begin
            send(s, 1'b0, 1, '0, 1'b0);
          end
        end
      end
    end
    @(negedge clk);
    slice_rsp_valid = '0;
  endtask

  task automatic drain(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      slice_rsp_valid = '0;
      rsp_ready = 1'b1;
    end
  endtask

  task automatic clear_model();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      hit_slots[s] = HIT_SLOTS;
      fill_slots[s] = FILL_SLOTS;
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        produced[queue_of(s, i)].delete();
      end
    end
  endtask

  function automatic bit model_empty();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        if (produced[queue_of(s, i)].size() != 0) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic check_slots(string when);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check(hit_slots[s] == HIT_SLOTS && fill_slots[s] == FILL_SLOTS, {"every slot returned ", when});
    end
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int sent_at;
    int seen_at;
    int out_before;
    int sat_before;
    logic [QID_W-1:0] queue_a;
    logic [QID_W-1:0] queue_b;
    logic [QID_W-1:0] queue_c;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    responses_out = 0;
    absorbed_total = 0;
    merge_sat_seen = 0;
    collisions = 0;
    send_percent = 30;
    fill_percent = 40;
    ready_percent = 100;
    fill_grants_limit = 8;
    slice_rsp_valid = '0;
    slice_rsp_data = '0;
    rsp_ready = 1'b1;
    clear_model();
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // Unloaded hit: two cycles from the slice's response register to rsp_valid.
    @(negedge clk);
    send(1, 1'b0, 1, '0, 1'b0);
    sent_at = int'($time);
    @(negedge clk);
    slice_rsp_valid = '0;
    seen_at = -1;
    repeat (4) begin
      @(posedge clk);
      if (rsp_valid && seen_at < 0) begin
        seen_at = int'($time);
      end
    end
    check(seen_at - sent_at == 25, "hit leaves two cycles after the slice sends it");
    drain(4);

    // Hits first: a fill occupies the output, another fill waits, then a hit overtakes it.
    queue_a = queue_of(0, 0);
    queue_b = queue_of(0, 1);
    queue_c = queue_of(2, 0);
    @(negedge clk);
    rsp_ready = 1'b0;
    send(0, 1'b1, 3, queue_b, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b1, 5, queue_a, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b0, 1, queue_c, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    out_before = responses_out;
    @(negedge clk);
    rsp_ready = 1'b1;
    @(posedge clk);
    #1;
    check(rsp_valid && rsp_data[RSP_QID_LSB +: QID_W] == queue_c, "waiting hit leaves ahead of a waiting fill");
    drain(6);
    check(responses_out - out_before == 3, "three responses");

    // Absorption: a fill waits, a hit of its queue takes its grants and its slot comes back at once.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(0, 1'b1, 3, queue_b, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b1, 5, queue_a, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    repeat (3) begin
      @(negedge clk);
    end
    check(fill_slots[0] == FILL_SLOTS - 1, "waiting fill holds its slot");
    send(0, 1'b0, 1, queue_a, 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    repeat (3) begin
      @(negedge clk);
    end
    check(fill_slots[0] == FILL_SLOTS, "absorbed fill's slot returned while the port waits");
    out_before = responses_out;
    rsp_ready = 1'b1;
    drain(6);
    check(responses_out - out_before == 2, "absorbed fill never leaves");
    check_slots("after absorption");

    // Saturation: two waiting fills of one queue and a hit make more than 255 grants.
    sat_before = merge_sat_seen;
    @(negedge clk);
    rsp_ready = 1'b0;
    send(1, 1'b1, 7, queue_of(1, 1), 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 200, queue_of(1, 0), 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 100, queue_of(1, 0), 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b0, 1, queue_of(1, 0), 1'b1);
    @(negedge clk);
    slice_rsp_valid = '0;
    drain(10);
    check(merge_sat_seen == sat_before + 1, "merge saturation pulsed once");
    check_slots("after saturation");

    // Random traffic, including fills that leave on the edge where a hit of their queue arrives.
    for (int phase = 0; phase < 8; phase++) begin
      ready_percent = 30 + 10 * phase;
      send_percent = 20 + 10 * (phase % 4);
      fill_percent = 20 + 15 * (phase % 3);
      run(1500);
    end
    drain(60);
    check(model_empty(), "every grant answered");
    check(collisions > 0, "a fill met a hit of its queue on its way out");
    check_slots("after random traffic");
    check(idle, "idle when drained");

    // Reset in mid-traffic: queues are cleared and the slices start with every slot again.
    ready_percent = 40;
    run(300);
    rst_n = 1'b0;
    repeat (3) begin
      @(negedge clk);
    end
    clear_model();
    rst_n = 1'b1;
    @(negedge clk);
    check(idle && !rsp_valid, "empty after a reset");
    ready_percent = 70;
    run(1000);
    drain(60);
    check(model_empty(), "every grant answered after the reset");
    check_slots("after the reset");

    $display("%0d responses, %0d fills absorbed, %0d on their way out", responses_out, absorbed_total, collisions);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
