// Unit bench of the response port: hits first, take-over of a waiting fill register by a newer hit, fill registers in turn, fill credits and late fill registers.
module egress_tb;
  import vqc_pkg::*;

  localparam int HIT_ROOM = 10;
  localparam int QUEUES_PER_SLICE = 3;

  typedef struct {
    logic [QID_W-1:0]           qid;
    int                         order;
    logic                       fill;
    int                         grants;
    logic [RSP_PKT_COUNT_W-1:0] pkt_count;
    int                         slice;
    int                         arrival;
  } response_t;

  logic                         clk;
  logic                         rst_n;
  logic [SLICE_COUNT-1:0]       slice_rsp_valid;
  logic [SLICE_COUNT-1:0][63:0] slice_rsp_data;
  logic                         rsp_valid;
  logic                         rsp_ready;
  logic [63:0]                  rsp_data;
  logic                         hit_release;
  logic [SLICE_COUNT-1:0]       rsp_fill_credit;
  logic [SLICE_COUNT-1:0]       fill_late;
  logic                         idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          cycle;
  int          send_percent;
  int          fill_percent;
  int          ready_percent;
  bit          greedy_fills;      // every slice sends a fill as soon as it holds its credit
  int          next_order[logic [QID_W-1:0]];
  response_t   expected[logic [QID_W-1:0]][$];   // per queue, in the order the slice sent them
  response_t   waiting_hits[$];                  // hits in the queue, in arrival order
  bit          holding[SLICE_COUNT];             // the bench's view of the fill registers
  response_t   fill_register[SLICE_COUNT];
  int          held_cycles[SLICE_COUNT];
  int          credit[SLICE_COUNT];
  int          hit_room;
  int          last_turn;
  bit          held_valid;
  logic [63:0] held_data;
  bit          took_hit;
  bit          out_free_before;   // the output register could load on the last edge
  int          shown_total;
  int          take_overs;
  bit          took_over[SLICE_COUNT];   // a take-over emptied the register on the last edge
  int          turn_loads;
  int          late_cycles;
  response_t   shown[$];          // responses as they appear at the port, since the last clear

  egress u_egress (
    .clk             (clk),
    .rst_n           (rst_n),
    .slice_rsp_valid (slice_rsp_valid),
    .slice_rsp_data  (slice_rsp_data),
    .rsp_valid       (rsp_valid),
    .rsp_ready       (rsp_ready),
    .rsp_data        (rsp_data),
    .hit_release     (hit_release),
    .rsp_fill_credit (rsp_fill_credit),
    .fill_late       (fill_late),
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

  function automatic int slice_of(logic [QID_W-1:0] qid);
    return (int'(qid) - 1) / 16;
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

  function automatic response_t unpack(logic [63:0] word);
    response_t item;
    item.qid = word[RSP_QID_LSB +: QID_W];
    item.grants = int'(word[RSP_GRANTS_LSB +: COUNT_W]);
    item.fill = word[RSP_FILL_BIT];
    item.order = int'(word[RSP_CREDIT_LSB +: CREDIT_W]);
    item.pkt_count = word[RSP_PKT_COUNT_LSB +: RSP_PKT_COUNT_W];
    item.slice = slice_of(item.qid);
    item.arrival = 0;
    return item;
  endfunction

  // SLICE MODEL
  // A slice drives one response on its lane for the coming edge. A fill response needs the
  // slice's fill credit, which the slice may use in the very cycle that rsp_fill_credit returns
  // it; a hit needs room in the hit queue, which the ingress reserves in the design. The credit
  // field carries a per-queue order number.
  function automatic bit fill_credit_now(int slice);
    return credit[slice] + int'(rsp_fill_credit[slice]) > 0;
  endfunction

  task automatic send(int slice, logic fill, int index, int grants);
    response_t item;
    item.qid = queue_of(slice, index);
    if (!next_order.exists(item.qid)) begin
      next_order[item.qid] = 1;
    end
    item.order = next_order[item.qid];
    next_order[item.qid]++;
    item.fill = fill;
    item.grants = grants;
    item.pkt_count = RSP_PKT_COUNT_W'(random64());
    if (fill) begin
      check(fill_credit_now(slice), "a slice sends a fill response only with its credit");
      credit[slice]--;
    end else begin
      check(hit_room > 0, "a hit is sent only with hit room");
      hit_room--;
    end
    slice_rsp_valid[slice] = 1'b1;
    slice_rsp_data[slice] = pack(item);
  endtask

  // Ends the cycle in which the lanes were driven.
  task automatic next_cycle();
    @(negedge clk);
    slice_rsp_valid = '0;
  endtask

  // PORT MONITOR
  // cycle counts rising edges; a lane sampled on an edge arrives on it, and a response seen new
  // at the port was loaded on the edge before.
  always @(posedge clk) begin
    bit new_visible;
    bit eligible_hit;
    bit any_candidate;
    bit turn_now;
    int leaving;
    cycle++;
    if (!rst_n) begin
      held_valid <= 1'b0;
      took_hit <= 1'b0;
      out_free_before <= 1'b0;
    end else begin
      // port
      if (held_valid) begin
        check(rsp_valid && rsp_data == held_data, "response held while not taken");
      end
      new_visible = rsp_valid && !held_valid;
      eligible_hit = waiting_hits.size() != 0 && waiting_hits[0].arrival <= cycle - 2;
      any_candidate = 1'b0;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        any_candidate |= holding[s] && fill_register[s].arrival <= cycle - 2;
      end
      if (out_free_before && (eligible_hit || any_candidate)) begin
        check(new_visible, "no port cycle lost while a response waits");
      end
      if (new_visible) begin
        visible(rsp_data);
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        check(rsp_fill_credit[s] == ((new_visible && rsp_data[RSP_FILL_BIT] && slice_of(rsp_data[RSP_QID_LSB +: QID_W]) == s)
                                     || took_over[s]),
              "fill credit given back exactly when the register is loaded into the output register or taken over");
        credit[s] += int'(rsp_fill_credit[s]);
        check(credit[s] >= 0 && credit[s] <= 1, "a slice holds at most its one fill credit");
      end
      check(hit_release == took_hit, "hit room given back once for each hit that left the port");
      hit_room += int'(hit_release);
      took_hit <= rsp_valid && rsp_ready && !rsp_data[RSP_FILL_BIT];
      held_valid <= rsp_valid && !rsp_ready;
      held_data <= rsp_data;
      out_free_before <= !rsp_valid || rsp_ready;

      // late fill registers
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (holding[s]) begin
          held_cycles[s]++;
        end
        check(fill_late[s] == (holding[s] && held_cycles[s] >= FILL_LATE),
              $sformatf("fill_late high exactly while its register has held its response %0d cycles or more", FILL_LATE));
        late_cycles += int'(fill_late[s]);
      end

      // The register that the output register takes on this edge, if any: with the output free
      // and no hit waiting, the next valid register after the last turn.
      eligible_hit = waiting_hits.size() != 0;
      turn_now = (!rsp_valid || rsp_ready) && !eligible_hit;
      leaving = -1;
      if (turn_now) begin
        for (int offset = SLICE_COUNT; offset >= 1; offset--) begin
          int candidate;
          candidate = (last_turn + offset) % SLICE_COUNT;
          if (holding[candidate] && fill_register[candidate].arrival <= cycle - 1) begin
            leaving = candidate;
          end
        end
      end

      // arrivals
      for (int s = 0; s < SLICE_COUNT; s++) begin
        took_over[s] = 1'b0;
        if (slice_rsp_valid[s]) begin
          response_t item;
          item = unpack(slice_rsp_data[s]);
          item.arrival = cycle;
          check(item.slice == s, "lane carries its own slice's queues");
          if (item.fill) begin
            check(!holding[s], "a fill response never arrives at a full register");
            holding[s] = 1'b1;
            held_cycles[s] = 0;
            fill_register[s] = item;
            expected[item.qid].push_back(item);
          end else begin
            if (holding[s] && fill_register[s].qid == item.qid && leaving != s) begin
              take_over(s, item);
            end
            waiting_hits.push_back(item);
            expected[item.qid].push_back(item);
          end
        end
      end
    end
  end

  // A hit takes over its slice's waiting fill response of its queue: the response is never shown,
  // and the hit carries the grants of both. The slices' merge limits keep the sum within 255.
  task automatic take_over(int slice, inout response_t item);
    int index;
    index = -1;
    for (int i = 0; i < expected[item.qid].size(); i++) begin
      if (expected[item.qid][i].fill && expected[item.qid][i].order == fill_register[slice].order) begin
        index = i;
      end
    end
    check(index >= 0, "taken-over response still outstanding");
    if (index >= 0) begin
      expected[item.qid].delete(index);
    end
    item.grants += fill_register[slice].grants;
    check(item.grants <= 255, "take-over sum within 255 grants");
    holding[slice] = 1'b0;
    took_over[slice] = 1'b1;
    take_overs++;
  endtask

  // A response loaded on the last edge. Per queue the port shows the slice's order; the top
  // never merges responses; a hit leaves in arrival order; a fill passes a waiting hit only when
  // that hit is the newer one of its queue, and otherwise the fill registers take turns.
  task automatic visible(logic [63:0] word);
    response_t item;
    response_t sent;
    bit        eligible_hit;
    int        expected_turn;
    item = unpack(word);
    shown_total++;
    check(expected[item.qid].size() != 0, "response of a queue with a response outstanding");
    if (expected[item.qid].size() == 0) begin
      return;
    end
    sent = expected[item.qid].pop_front();
    check(item.order == sent.order && item.fill == sent.fill, "per queue, responses leave in the order their slice sent them");
    check(item.grants == sent.grants && item.pkt_count == sent.pkt_count, "response leaves with its own state and the grants it answers");
    item.arrival = sent.arrival;
    shown.push_back(item);
    eligible_hit = waiting_hits.size() != 0 && waiting_hits[0].arrival <= cycle - 2;
    if (item.fill) begin
      check(holding[item.slice] && fill_register[item.slice].order == item.order,
            "a fill response leaves from its slice's register");
      check(!eligible_hit, "no fill response leaves while a hit waits");
      begin
        expected_turn = -1;
        for (int offset = SLICE_COUNT; offset >= 1; offset--) begin
          int candidate;
          candidate = (last_turn + offset) % SLICE_COUNT;
          if (holding[candidate] && fill_register[candidate].arrival <= cycle - 2) begin
            expected_turn = candidate;
          end
        end
        check(item.slice == expected_turn, "with no hit waiting, the fill registers leave in turn");
        last_turn = item.slice;
        turn_loads++;
      end
      holding[item.slice] = 1'b0;
    end else begin
      check(eligible_hit && waiting_hits[0].qid == item.qid && waiting_hits[0].order == item.order,
            "hits leave in arrival order, slice order within a cycle");
      if (eligible_hit) begin
        void'(waiting_hits.pop_front());
      end
    end
  endtask

  // RANDOM TRAFFIC
  // Lanes and the port's ready are driven on falling edges.
  task automatic run(int cycles);
    repeat (cycles) begin
      rsp_ready = random_below(100) < ready_percent;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        slice_rsp_valid[s] = 1'b0;
        if (greedy_fills && fill_credit_now(s)) begin
          send(s, 1'b1, random_below(QUEUES_PER_SLICE), 1 + random_below(254));
        end else if (random_below(100) < send_percent) begin
          if (fill_credit_now(s) && random_below(100) < fill_percent) begin
            send(s, 1'b1, random_below(QUEUES_PER_SLICE), 1 + random_below(254));
          end else if (hit_room > 0) begin
            send(s, 1'b0, random_below(QUEUES_PER_SLICE), 1);
          end
        end
      end
      @(negedge clk);
    end
    slice_rsp_valid = '0;
  endtask

  task automatic drain(int cycles);
    rsp_ready = 1'b1;
    slice_rsp_valid = '0;
    repeat (cycles) @(negedge clk);
  endtask

  function automatic bit model_empty();
    bit empty;
    empty = waiting_hits.size() == 0;
    foreach (expected[qid]) begin
      empty &= expected[qid].size() == 0;
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      empty &= !holding[s] && credit[s] == 1;
    end
    return empty && hit_room == HIT_ROOM;
  endfunction

  task automatic clear_model();
    expected.delete();
    waiting_hits.delete();
    shown.delete();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      holding[s] = 1'b0;
      held_cycles[s] = 0;
      credit[s] = 1;
    end
    hit_room = HIT_ROOM;
    last_turn = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      took_over[s] = 1'b0;
    end
  endtask

  task automatic reset_design();
    @(negedge clk);
    slice_rsp_valid = '0;
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    clear_model();
    rst_n = 1'b1;
    @(negedge clk);
    shown.delete();
  endtask

  function automatic bit shown_is(int index, int slice, logic fill, int queue_index);
    if (index >= shown.size()) begin
      return 1'b0;
    end
    return shown[index].slice == slice && shown[index].fill == fill && shown[index].qid == queue_of(slice, queue_index);
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int take_before;
    int late_before;
    bit seen;
    bit rotation_kept;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    cycle = 0;
    shown_total = 0;
    take_overs = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      took_over[s] = 1'b0;
    end
    turn_loads = 0;
    late_cycles = 0;
    greedy_fills = 1'b0;
    slice_rsp_valid = '0;
    slice_rsp_data = '0;
    rsp_ready = 1'b0;
    clear_model();
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(idle && !rsp_valid && rsp_fill_credit == '0 && fill_late == '0, "empty after reset");

    // Take-over. Slice 2's hit of queue 0 arrives before its fill and leaves in its place among
    // the hits. The next hit of queue 0 arrives while the fill waits in slice 2's register and
    // takes it over: the fill is never shown, the hit carries 1 + 5 grants and the register's
    // credit comes back at once. The later hits of queues 1 and 0 leave as sent.
    reset_design();
    rsp_ready = 1'b0;
    take_before = take_overs;
    send(0, 1'b0, 0, 1);
    next_cycle();
    send(0, 1'b0, 0, 1);
    send(2, 1'b0, 0, 1);
    next_cycle();
    send(0, 1'b0, 0, 1);
    send(2, 1'b1, 0, 5);
    next_cycle();
    send(2, 1'b0, 0, 1);
    next_cycle();
    check(rsp_fill_credit[2], "credit back in the cycle after the take-over");
    send(2, 1'b0, 1, 1);
    next_cycle();
    send(2, 1'b0, 0, 1);
    next_cycle();
    repeat (3) next_cycle();
    drain(20);
    check(shown.size() == 7, "every response of the take-over case at the port");
    check(shown_is(0, 0, 1'b0, 0) && shown_is(1, 0, 1'b0, 0) && shown_is(2, 2, 1'b0, 0) && shown_is(3, 0, 1'b0, 0),
          "hits leave in arrival order, the older hit of the fill's queue among them");
    check(shown_is(4, 2, 1'b0, 0) && shown_is(5, 2, 1'b0, 1) && shown_is(6, 2, 1'b0, 0),
          "the taken-over fill is never shown");
    check(shown.size() == 7 && shown[4].grants == 6 && shown[6].grants == 1, "the hit carries the grants of both");
    check(take_overs - take_before == 1, "one take-over");
    check(model_empty() && idle, "take-over case answered");

    // A take-over that reaches 255 grants, the most that the slices' merge limits allow.
    reset_design();
    rsp_ready = 1'b1;
    for (int i = 0; i < 20; i++) begin
      send(0, 1'b0, 1, 1);
      if (i == 1) begin
        send(3, 1'b1, 2, 254);
      end
      if (i == 3) begin
        send(3, 1'b0, 2, 1);
      end
      next_cycle();
    end
    drain(10);
    seen = 1'b0;
    foreach (shown[i]) begin
      seen |= shown[i].slice == 3 && !shown[i].fill && shown[i].grants == 255;
    end
    check(shown.size() == 21 && seen, "hit leaves with 255 grants and the fill is never shown");
    check(model_empty() && idle, "take-over to 255 answered");

    // A hit that arrives on the edge on which its fill register moves to the output register
    // does not take it over: the fill is shown first and the hit and a later fill follow.
    reset_design();
    rsp_ready = 1'b1;
    send(1, 1'b1, 2, 7);
    next_cycle();
    send(1, 1'b0, 2, 1);
    next_cycle();
    check(rsp_fill_credit[1], "fill credit back in the cycle after the fill left its register");
    send(1, 1'b1, 2, 3);
    next_cycle();
    drain(10);
    check(shown.size() == 3 && shown_is(0, 1, 1'b1, 2) && shown_is(1, 1, 1'b0, 2) && shown_is(2, 1, 1'b1, 2),
          "hit arriving as its fill leaves goes before the next fill of its queue");
    check(model_empty() && idle, "same-edge case answered");

    // Fill registers in turn. All four fill while the port is stopped and no hit waits: the
    // output register takes slice 1 first, since the turn starts after slice 0. Then every slice
    // sends a fill as soon as its credit is back, in the credit's own cycle, and the port shows
    // the slices in strict rotation, each register refilled on the edge after it was emptied.
    reset_design();
    rsp_ready = 1'b0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      send(s, 1'b1, 0, s + 1);
    end
    next_cycle();
    repeat (3) next_cycle();
    greedy_fills = 1'b1;
    ready_percent = 100;
    send_percent = 0;
    run(60);
    greedy_fills = 1'b0;
    drain(20);
    check(shown.size() >= 40, "fills flow at the port");
    check(shown.size() != 0 && shown[0].slice == 1, "the first turn goes to the slice after slice 0");
    rotation_kept = 1'b1;
    for (int i = 1; i < shown.size(); i++) begin
      rotation_kept &= shown[i].slice == (shown[i-1].slice + 1) % SLICE_COUNT;
    end
    check(rotation_kept, "fill registers leave in strict rotation");
    check(model_empty() && idle, "rotation answered");

    // Late fill register. Hits arrive every cycle and keep slice 2's fill waiting; fill_late
    // rises once it has waited FILL_LATE cycles. One cycle without a hit, as the credit port's hole
    // gives, lets it leave, and fill_late falls.
    reset_design();
    rsp_ready = 1'b1;
    for (int i = 0; i < FILL_LATE + 28; i++) begin
      send(i % 2, 1'b0, i % QUEUES_PER_SLICE, 1);
      if (i == 2) begin
        send(2, 1'b1, 1, 9);
      end
      next_cycle();
    end
    check(holding[2] && held_cycles[2] >= FILL_LATE + 18, "fill waits behind hits that fill the port");
    check(fill_late[2], "fill_late high for a waiting fill register");
    late_before = shown.size();
    next_cycle();
    for (int i = 0; i < 10; i++) begin
      send(3, 1'b0, i % QUEUES_PER_SLICE, 1);
      next_cycle();
    end
    check(!holding[2], "the late fill leaves in the cycle without a hit");
    seen = 1'b0;
    for (int i = late_before; i < shown.size() && i < late_before + 4; i++) begin
      seen |= shown[i].fill && shown[i].slice == 2;
    end
    check(seen, "the late fill goes at the first free port cycle");
    check(fill_late == '0, "fill_late low once the register left");
    drain(20);
    check(model_empty() && idle, "late case answered");

    // Random traffic with up to four arrivals a cycle and the port often waiting.
    reset_design();
    for (int phase = 0; phase < 9; phase++) begin
      ready_percent = 40 + 10 * (phase % 7);
      send_percent = 15 + 20 * (phase % 4);
      fill_percent = 10 + 30 * (phase % 3);
      run(2000);
    end
    drain(80);
    check(model_empty(), "every response answered");
    check(idle, "idle when drained");

    // Reset in mid-traffic: registers and the queue are cleared, and every credit is back.
    ready_percent = 60;
    send_percent = 60;
    fill_percent = 30;
    run(300);
    reset_design();
    check(idle && !rsp_valid, "empty after a reset in mid-traffic");
    run(1500);
    drain(80);
    check(model_empty() && idle, "every response answered after the reset");

    check(take_overs > 20 && turn_loads > 100 && late_cycles > 0, "random traffic reached take-overs, turns and late registers");
    $display("%0d responses, %0d take-overs, %0d turns, %0d late cycles", shown_total, take_overs, turn_loads, late_cycles);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
