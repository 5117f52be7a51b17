// Unit bench of the response port: shared queues, arrival order, hits first, absorption and room given back.
module egress_tb;
  import vqc_pkg::*;

  localparam int HIT_ROOM = 10;
  localparam int FILL_ROOM = 24;
  localparam int QUEUES_PER_SLICE = 3;
  localparam int HIT_RING = 10;

  typedef struct {
    logic [QID_W-1:0]           qid;
    int                         order;
    logic                       fill;
    int                         grants;
    logic [RSP_PKT_COUNT_W-1:0] pkt_count;
    int                         arrival;
  } response_t;

  typedef struct {
    int               arrival;
    logic [QID_W-1:0] qid;
    int               order;
  } waiting_t;

  typedef struct {
    int               cycle;
    logic [QID_W-1:0] qid;
    logic             fill;
    int               grants;
  } shown_t;

  logic                         clk;
  logic                         rst_n;
  logic [SLICE_COUNT-1:0]       slice_rsp_valid;
  logic [SLICE_COUNT-1:0][63:0] slice_rsp_data;
  logic                         rsp_valid;
  logic                         rsp_ready;
  logic [63:0]                  rsp_data;
  logic                         hit_release;
  logic [1:0]                   fill_release;
  logic                         merge_sat;
  logic                         idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          cycle;
  int          send_percent;
  int          fill_percent;
  int          ready_percent;
  int          fill_grants_limit;
  int          hit_room;
  int          fill_room;
  int          next_sequence[logic [QID_W-1:0]];
  int          last_out[logic [QID_W-1:0]];
  response_t   produced[logic [QID_W-1:0]][$];   // responses sent by the slices, not yet accounted
  waiting_t    waiting_hits[$];                  // hits not yet at the port, in slice order within a cycle
  int          last_hit_arrival;
  int          last_fill_arrival;
  int          responses_out;
  int          absorbed_total;
  int          absorbed_given;
  int          merge_sat_seen;
  int          fill_release_seen;
  int          hit_release_seen;
  int          multi_arrivals;    // cycles with three or four arrivals of one kind
  int          hits_sent;         // since the last reset, which gives the hit ring's write position
  int          last_visible;      // cycle in which the last new response appeared at the port
  logic [QID_W-1:0] last_visible_qid;
  logic        last_visible_fill;
  int          last_visible_grants;
  shown_t      shown[$];          // responses as they appear at the port, since the last clear
  logic        held_valid;
  logic [63:0] held_data;
  logic        took_hit;
  logic        took_fill;

  egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .hit_release     (hit_release),
    .fill_release    (fill_release),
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

  // SLICE MODEL
  // A slice sends a response only into room that the top has reserved for it; the room comes
  // back through the release outputs. The credit field carries a per-queue order number.
  task automatic send(int slice, logic fill, int grants, logic [QID_W-1:0] qid);
    response_t item;
    item.qid = qid;
    if (!next_sequence.exists(qid)) begin
      next_sequence[qid] = 1;
    end
    item.order = next_sequence[qid];
    next_sequence[qid]++;
    item.fill = fill;
    item.grants = grants;
    item.pkt_count = RSP_PKT_COUNT_W'(random64());
    item.arrival = cycle + 1;
    if (fill) begin
      fill_room--;
    end else begin
      hit_room--;
      hits_sent++;
    end
    produced[qid].push_back(item);
    slice_rsp_valid[slice] = 1'b1;
    slice_rsp_data[slice] = pack(item);
  endtask

  // PORT MONITOR
  // cycle counts rising edges; an arrival takes the number of the edge that stores it.
  always @(posedge clk) begin
    int hits_now;
    int fills_now;
    cycle++;
    if (!rst_n) begin
      held_valid <= 1'b0;
      took_hit <= 1'b0;
      took_fill <= 1'b0;
      waiting_hits.delete();
    end else begin
      hits_now = 0;
      fills_now = 0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (slice_rsp_valid[s] && !slice_rsp_data[s][RSP_FILL_BIT]) begin
          waiting_hits.push_back('{cycle, slice_rsp_data[s][RSP_QID_LSB +: QID_W],
                                   int'(slice_rsp_data[s][RSP_CREDIT_LSB +: CREDIT_W])});
          hits_now++;
        end
        if (slice_rsp_valid[s] && slice_rsp_data[s][RSP_FILL_BIT]) begin
          fills_now++;
        end
      end
      if (hits_now >= 3 || fills_now >= 3) begin
        multi_arrivals++;
      end

      // room given back
      check(hit_release == took_hit, "hit room given back once per hit that left the port");
      check(int'(fill_release) >= int'(took_fill), "fill room given back for a fill that left the port");
      hit_room += int'(hit_release);
      fill_room += int'(fill_release);
      hit_release_seen += int'(hit_release);
      fill_release_seen += int'(fill_release);
      absorbed_given += int'(fill_release) - int'(took_fill);
      check(hit_room <= HIT_ROOM && fill_room <= FILL_ROOM, "no room given back twice");
      took_hit <= rsp_valid && rsp_ready && !rsp_data[RSP_FILL_BIT];
      took_fill <= rsp_valid && rsp_ready && rsp_data[RSP_FILL_BIT];

      if (held_valid) begin
        check(rsp_valid && rsp_data == held_data, "response held while not taken");
      end
      if (rsp_valid && !held_valid) begin
        visible(rsp_data);
      end
      held_valid <= rsp_valid && !rsp_ready;
      held_data <= rsp_data;
      if (merge_sat) begin
        merge_sat_seen++;
      end
      if (rsp_valid && rsp_ready) begin
        account(rsp_data);
      end
    end
  end

  // A response appears at the port: hits in arrival order, fills in arrival order, and a fill
  // only once every hit that arrived before its load has gone ahead of it.
  task automatic visible(logic [63:0] word);
    logic [QID_W-1:0] qid;
    int               order;
    int               arrival;
    qid = word[RSP_QID_LSB +: QID_W];
    order = int'(word[RSP_CREDIT_LSB +: CREDIT_W]);
    arrival = -1;
    for (int i = 0; i < produced[qid].size(); i++) begin
      if (produced[qid][i].order == order) begin
        arrival = produced[qid][i].arrival;
      end
    end
    last_visible = cycle;
    last_visible_qid = qid;
    last_visible_fill = word[RSP_FILL_BIT];
    last_visible_grants = int'(word[RSP_GRANTS_LSB +: COUNT_W]);
    shown.push_back('{cycle, qid, word[RSP_FILL_BIT], last_visible_grants});
    if (word[RSP_FILL_BIT]) begin
      check(arrival >= last_fill_arrival, "fills leave in arrival order");
      last_fill_arrival = arrival;
      check(waiting_hits.size() == 0 || waiting_hits[0].arrival >= cycle - 1, "no fill ahead of a waiting hit");
    end else begin
      check(waiting_hits.size() != 0 && waiting_hits[0].arrival == arrival, "hits leave in arrival order");
      check(waiting_hits.size() != 0 && waiting_hits[0].qid == qid && waiting_hits[0].order == order,
            "hits of one cycle leave in slice order");
      check(arrival >= last_hit_arrival, "hit arrival order kept");
      last_hit_arrival = arrival;
      if (waiting_hits.size() != 0) begin
        void'(waiting_hits.pop_front());
      end
    end
  endtask

  // A hit must carry its own grant and every earlier fill of its queue that has not left.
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
        int grants;
        int queue;
        if (random_below(100) < send_percent) begin
          if (random_below(100) < fill_percent) begin
            grants = 1 + random_below(fill_grants_limit);
            queue = random_below(QUEUES_PER_SLICE);
            if (fill_room > 0) begin
              send(s, 1'b1, grants, queue_of(s, queue));
            end
          end else if (hit_room > 0) begin
            queue = random_below(QUEUES_PER_SLICE);
            send(s, 1'b0, 1, queue_of(s, queue));
          end
        end
      end
    end
    @(negedge clk);
    slice_rsp_valid = '0;
  endtask

  task automatic idle_cycles(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      slice_rsp_valid = '0;
    end
  endtask

  task automatic drain(int cycles);
    rsp_ready = 1'b1;
    idle_cycles(cycles);
  endtask

  // Up to four responses in one cycle, one per slice.
  task automatic burst(int count, logic fill, int first_slice);
    @(negedge clk);
    slice_rsp_valid = '0;
    for (int n = 0; n < count; n++) begin
      int s;
      int queue;
      s = (first_slice + n) % SLICE_COUNT;
      queue = random_below(QUEUES_PER_SLICE);
      send(s, fill, fill ? 2 : 1, queue_of(s, queue));
    end
  endtask

  // Hits in one cycle from the slices set in the pattern, each to its own queue.
  task automatic burst_pattern(int pattern);
    @(negedge clk);
    slice_rsp_valid = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (pattern[s]) begin
        send(s, 1'b0, 1, queue_of(s, 2));
      end
    end
  endtask

  task automatic clear_model();
    hit_room = HIT_ROOM;
    fill_room = FILL_ROOM;
    hits_sent = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        produced[queue_of(s, i)].delete();
      end
    end
    waiting_hits.delete();
    last_hit_arrival = 0;
    last_fill_arrival = 0;
    absorbed_total = 0;
    absorbed_given = 0;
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

  // The response shown in position index since the last clear, with its cycle and fields.
  task automatic check_shown(int index, int at, logic [QID_W-1:0] qid, logic fill, int grants, string what);
    if (index >= shown.size()) begin
      check(1'b0, {what, ", not shown"});
      return;
    end
    check(shown[index].cycle == at && shown[index].qid == qid && shown[index].fill == fill
          && shown[index].grants == grants, what);
  endtask

  task automatic check_room(string when);
    check(hit_room == HIT_ROOM && fill_room == FILL_ROOM, {"all room given back ", when});
    check(absorbed_given == absorbed_total, {"room of every absorbed fill given back once ", when});
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int sent_at;
    int out_before;
    int sat_before;
    int release_before;
    logic [QID_W-1:0] queue_a;
    logic [QID_W-1:0] queue_b;
    logic [QID_W-1:0] queue_c;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    cycle = 0;
    responses_out = 0;
    merge_sat_seen = 0;
    fill_release_seen = 0;
    hit_release_seen = 0;
    multi_arrivals = 0;
    last_visible = 0;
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
    queue_a = queue_of(0, 0);
    queue_b = queue_of(0, 1);
    queue_c = queue_of(2, 0);

    // Unloaded hit: two cycles from the slice's response register to rsp_valid.
    @(negedge clk);
    send(1, 1'b0, 1, queue_of(1, 0));
    sent_at = cycle;
    idle_cycles(4);
    check(last_visible - sent_at == 3, "hit leaves two cycles after the slice sends it");
    drain(4);

    // Four hits in one cycle leave on four consecutive cycles, in slice order.
    burst(4, 1'b0, 0);
    sent_at = cycle;
    out_before = responses_out;
    idle_cycles(8);
    check(responses_out - out_before == 4, "four hits of one cycle all leave");
    check(last_visible - sent_at == 6, "the fourth of four hits leaves three cycles after the first");

    // Hits first: a fill occupies the output, another fill waits, then a hit overtakes it.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(0, 1'b1, 3, queue_b);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b1, 5, queue_a);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b0, 1, queue_c);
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

    // Full queues: with a fill at the port, ten hits fill the hit queue in three cycles; with a
    // hit at the port, as many fills as it holds fill the fill queue. Everything leaves, in order.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    @(negedge clk);
    burst(4, 1'b0, 0);
    burst(4, 1'b0, 1);
    burst(2, 1'b0, 2);
    burst(4, 1'b1, 0);
    burst(4, 1'b1, 2);
    burst(3, 1'b1, 1);
    burst(4, 1'b1, 3);
    burst(4, 1'b1, 0);
    burst(4, 1'b1, 2);
    check(hit_room == 0 && fill_room == 0, "every entry reserved");
    out_before = responses_out;
    idle_cycles(5);
    drain(60);
    check(responses_out - out_before == HIT_ROOM + FILL_ROOM, "full hit and fill queues drain");
    check_room("after the full hit queue");
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b0, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    @(negedge clk);
    for (int n = 0; n < FILL_ROOM / SLICE_COUNT; n++) begin
      @(negedge clk);
      slice_rsp_valid = '0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        send(s, 1'b1, 1, queue_of(s, n));
      end
    end
    check(fill_room == 0, "every fill entry reserved");
    out_before = responses_out;
    drain(60);
    check(responses_out - out_before == FILL_ROOM + 1, "full fill queue drains");
    check_room("after the full fill queue");

    // Absorption: a fill waits, a hit of its queue takes its grants, and its room comes back
    // while the port still waits.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(0, 1'b1, 3, queue_b);
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b1, 5, queue_a);
    @(negedge clk);
    slice_rsp_valid = '0;
    idle_cycles(3);
    check(fill_room == FILL_ROOM - 2, "waiting fills hold their room");
    release_before = fill_release_seen;
    send(0, 1'b0, 1, queue_a);
    @(negedge clk);
    slice_rsp_valid = '0;
    idle_cycles(3);
    check(fill_release_seen - release_before == 1, "absorbed fill's room given back while the port waits");
    out_before = responses_out;
    drain(6);
    check(responses_out - out_before == 2, "absorbed fill never leaves");
    check_room("after absorption");

    // A hit that waits behind two others takes every older fill of its queue, but not the fill
    // of its queue that arrived after it and is already waiting when the hit reaches the head.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(1, 1'b0, 1, queue_of(1, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b0, 1, queue_of(0, 2));
    send(3, 1'b0, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 4, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 6, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 2, queue_of(2, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b0, 1, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 9, queue_of(1, 1));
    idle_cycles(3);
    drain(12);
    check(last_visible_qid == queue_of(1, 1) && last_visible_fill, "a fill after the hit leaves last");
    check(last_visible_grants == 9, "the later fill keeps its own grants");
    check(model_empty(), "absorbing hit and the later fill answered");
    check_room("after multiple absorption");

    // With the port busy until just after a hit arrives, a hit that absorbs leaves as early as
    // one that does not.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b0, 1, queue_of(3, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 7, queue_of(2, 0));
    idle_cycles(2);
    send(2, 1'b0, 1, queue_of(2, 2));
    sent_at = cycle;
    @(negedge clk);
    slice_rsp_valid = '0;
    rsp_ready = 1'b1;
    idle_cycles(2);
    check(last_visible - sent_at == 3, "hit behind a busy port leaves two cycles after the slice sends it");
    drain(4);
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b0, 1, queue_of(3, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 7, queue_of(2, 2));
    idle_cycles(2);
    send(2, 1'b0, 1, queue_of(2, 2));
    sent_at = cycle;
    @(negedge clk);
    slice_rsp_valid = '0;
    rsp_ready = 1'b1;
    idle_cycles(3);
    check(last_visible_qid == queue_of(2, 2) && !last_visible_fill && last_visible_grants == 8,
          "hit took over the waiting fill");
    check(last_visible - sent_at == 3, "absorbing hit leaves as early as one that does not");
    drain(6);
    check_room("after the absorption latency");

    // A fill already in the output register is not absorbed; it leaves first with its own grants.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 5, queue_of(3, 0));
    idle_cycles(3);
    send(3, 1'b0, 1, queue_of(3, 0));
    idle_cycles(3);
    drain(6);
    check(last_visible_qid == queue_of(3, 0) && !last_visible_fill && last_visible_grants == 1,
          "hit after a fill at the port answers its own grant");
    check_room("after a fill at the port");

    // Two hits of one cycle, each with a waiting fill of its queue, both absorb.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(0, 1'b1, 2, queue_of(0, 2));
    idle_cycles(2);
    send(1, 1'b1, 3, queue_of(1, 0));
    send(2, 1'b1, 4, queue_of(2, 0));
    idle_cycles(2);
    send(1, 1'b0, 1, queue_of(1, 0));
    send(2, 1'b0, 1, queue_of(2, 0));
    idle_cycles(4);
    out_before = responses_out;
    drain(10);
    check(responses_out - out_before == 3, "two hits of one cycle absorb their fills");
    check_room("after two absorbing hits");

    // Take-overs on consecutive heads: four hits wait behind a fill held at the port, each with
    // an older waiting fill of its queue. The first takes its fill over while the port waits,
    // the others as they reach the head, and all four leave on consecutive cycles.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(s, 1'b1, 3 + s, queue_of(s, 0));
    end
    @(negedge clk);
    slice_rsp_valid = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(s, 1'b0, 1, queue_of(s, 0));
    end
    idle_cycles(3);
    shown.delete();
    rsp_ready = 1'b1;
    sent_at = cycle;
    idle_cycles(6);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check_shown(s, sent_at + 2 + s, queue_of(s, 0), 1'b0, 4 + s, "consecutive heads each take over a fill in their own cycle");
    end
    check(shown.size() == SLICE_COUNT, "no fill of the consecutive heads is shown");
    check(model_empty(), "consecutive heads answered");
    check_room("after take-overs on consecutive heads");

    // Back-to-back take-overs as the queue empties: with older fills waiting, hits arrive one a
    // cycle, and each takes over its fill and leaves as an unloaded hit does.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(s, 1'b1, 2 + s, queue_of(s, 1));
    end
    @(negedge clk);
    slice_rsp_valid = '0;
    shown.delete();
    send(0, 1'b0, 1, queue_of(0, 1));
    sent_at = cycle;
    for (int s = 1; s < SLICE_COUNT; s++) begin
      @(negedge clk);
      slice_rsp_valid = '0;
      rsp_ready = 1'b1;
      send(s, 1'b0, 1, queue_of(s, 1));
    end
    idle_cycles(6);
    check_shown(0, sent_at + 1, queue_of(3, 2), 1'b1, 1, "fill at the port shown first");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check_shown(s + 1, sent_at + 3 + s, queue_of(s, 1), 1'b0, 3 + s, "hits arriving one a cycle take over back to back at no port cycle");
    end
    check(model_empty(), "back-to-back take-overs answered");
    check_room("after back-to-back take-overs");

    // A fill of the next head's queue arrives in the cycle in which that head's fills are
    // matched. It is younger than the hit, so it is not taken over and leaves after it.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b1, 3, queue_of(0, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(3, 1'b0, 1, queue_of(3, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(0, 1'b0, 1, queue_of(0, 1));
    idle_cycles(2);
    shown.delete();
    rsp_ready = 1'b1;
    send(0, 1'b1, 7, queue_of(0, 1));
    sent_at = cycle;
    idle_cycles(6);
    check_shown(0, sent_at + 2, queue_of(3, 1), 1'b0, 1, "head without fills leaves");
    check_shown(1, sent_at + 3, queue_of(0, 1), 1'b0, 4, "next head takes over only the older fill, at no port cycle");
    check_shown(2, sent_at + 4, queue_of(0, 1), 1'b1, 7, "fill that arrived in the match cycle leaves after the hit");
    check(model_empty(), "same-cycle fill case answered");
    check_room("after a fill in the match cycle");

    // A fill of the arriving hit's queue leaves the queue in the cycle in which the hit's fills
    // are matched. The hit takes over only the fill of its queue that is still waiting.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 2, queue_of(1, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 5, queue_of(1, 2));
    idle_cycles(2);
    shown.delete();
    rsp_ready = 1'b1;
    send(1, 1'b0, 1, queue_of(1, 2));
    sent_at = cycle;
    idle_cycles(6);
    check_shown(0, sent_at + 2, queue_of(1, 2), 1'b1, 2, "oldest fill leaves in the match cycle with its own grants");
    check_shown(1, sent_at + 3, queue_of(1, 2), 1'b0, 6, "hit takes over only the fill still waiting");
    check(shown.size() == 2, "the fill that left is not answered twice");
    check(model_empty(), "leaving fill case answered");
    check_room("after a fill leaving in the match cycle");

    // Back-to-back take-overs by one head: three older fills of its queue hold it for two
    // cycles and the third leaves with it; the next head takes its own fill at no port cycle.
    @(negedge clk);
    rsp_ready = 1'b0;
    send(3, 1'b1, 1, queue_of(3, 2));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 10, queue_of(2, 1));
    send(1, 1'b1, 20, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 30, queue_of(2, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b1, 40, queue_of(2, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(3, 1'b0, 1, queue_of(3, 0));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(2, 1'b0, 1, queue_of(2, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b0, 1, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    shown.delete();
    rsp_ready = 1'b1;
    sent_at = cycle;
    idle_cycles(8);
    check_shown(0, sent_at + 2, queue_of(3, 0), 1'b0, 1, "first head leaves");
    check_shown(1, sent_at + 5, queue_of(2, 1), 1'b0, 81, "three take-overs cost two port cycles");
    check_shown(2, sent_at + 6, queue_of(1, 1), 1'b0, 21, "next head takes over its fill at no port cycle");
    check(shown.size() == 3, "no fill shown");
    check(model_empty(), "several take-overs answered");
    check_room("after several take-overs by one head");

    // Saturation: three waiting fills of one queue and a hit pass 255 grants twice over, and the
    // response reports it once.
    sat_before = merge_sat_seen;
    @(negedge clk);
    rsp_ready = 1'b0;
    send(1, 1'b1, 7, queue_of(1, 1));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 200, queue_of(1, 0));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 100, queue_of(1, 0));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b1, 50, queue_of(1, 0));
    @(negedge clk);
    slice_rsp_valid = '0;
    send(1, 1'b0, 1, queue_of(1, 0));
    @(negedge clk);
    slice_rsp_valid = '0;
    drain(10);
    check(merge_sat_seen == sat_before + 1, "merge saturation pulsed once");
    check_room("after saturation");

    // Every write position of the hit ring (two rows of five banks) with every pattern of
    // arrivals in one cycle. Some hits take over a waiting fill of their queue; with four
    // arrivals, two more cycles fill the queue, so that it wraps from every position.
    for (int pattern = 1; pattern < 16; pattern++) begin
      for (int position = 0; position < HIT_RING; position++) begin
        int expected;
        int absorbing;
        int absorbed_before;

        while (hits_sent % HIT_RING != position) begin
          @(negedge clk);
          slice_rsp_valid = '0;
          rsp_ready = 1'b1;
          if (hit_room > 0) begin
            send(3, 1'b0, 1, queue_of(3, 0));
          end
        end
        drain(4);
        check(idle, "drained before the pattern");
        @(negedge clk);
        rsp_ready = 1'b0;
        send(0, 1'b1, 1, queue_of(0, 0));
        @(negedge clk);
        slice_rsp_valid = '0;
        absorbing = 0;
        for (int s = 0; s < SLICE_COUNT; s++) begin
          if (pattern[s] && (position + s) % 2 == 1) begin
            send(s, 1'b1, 2 + s, queue_of(s, 2));
            absorbing++;
          end
        end
        burst_pattern(pattern);
        expected = 1 + $countones(4'(pattern));
        if (pattern == 15) begin
          burst(4, 1'b0, 1);
          burst(2, 1'b0, 2);
          expected += 6;
          check(hit_room == 0, "hit queue full at this position");
        end
        @(negedge clk);
        slice_rsp_valid = '0;
        out_before = responses_out;
        absorbed_before = absorbed_total;
        drain(expected + absorbing + 6);
        check(responses_out - out_before == expected, "every hit of the pattern and the fill at the port answered");
        check(absorbed_total - absorbed_before == absorbing, "every waiting fill taken over by its hit");
        check(model_empty(), "pattern answered");
        check_room("after a pattern");
      end
    end

    // Random traffic with up to four arrivals a cycle and the port often waiting.
    multi_arrivals = 0;
    for (int phase = 0; phase < 8; phase++) begin
      ready_percent = 30 + 10 * phase;
      send_percent = 20 + 20 * (phase % 4);
      fill_percent = 20 + 15 * (phase % 3);
      run(1500);
    end
    drain(60);
    check(model_empty(), "every grant answered");
    check(multi_arrivals > 0, "three or four arrivals of one kind in a cycle");
    check(absorbed_total > 0, "fills absorbed in random traffic");
    check_room("after random traffic");
    check(idle, "idle when drained");

    // Reset in mid-traffic: queues are cleared and the room starts full again.
    ready_percent = 40;
    send_percent = 60;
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
    check_room("after the reset");

    $display("%0d responses, %0d fills absorbed, %0d busy arrival cycles", responses_out, absorbed_total, multi_arrivals);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
