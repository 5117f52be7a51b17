// Unit bench of the update ports: steering, input queue credits, hit response room, the held update, port closing and empty credit cycles.
module ingress_tb;
  import vqc_pkg::*;

  localparam int ENQ_DEPTH = 8;
  localparam int CRD_DEPTH = 4;
  localparam int HIT_ROOM = 10;
  localparam int GAP_WINDOW = 8;

  logic                   clk;
  logic                   rst_n;
  logic                   close;
  logic                   enq_valid;
  logic                   enq_ready;
  logic [63:0]            enq_data;
  logic                   crd_valid;
  logic                   crd_ready;
  logic [63:0]            crd_data;
  logic [SLICE_COUNT-1:0] upd_enq_valid;
  logic [53:0]            upd_enq_data;
  logic [SLICE_COUNT-1:0] upd_enq_credit;
  logic [SLICE_COUNT-1:0] upd_crd_valid;
  logic [36:0]            upd_crd_data;
  logic [SLICE_COUNT-1:0] upd_crd_credit;
  logic                   hit_release;
  logic [SLICE_COUNT-1:0] rsp_no_hit;
  logic [SLICE_COUNT-1:0] upd_crd_pause;
  logic [SLICE_COUNT-1:0] fill_late;
  logic                   idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          pop_percent;     // chance that a slice takes an entry from a queue in a cycle
  int          offer_percent;
  logic [1:0]  only_slice;      // with focus set, every update goes to this slice
  logic        focus;
  logic        close_before;
  int          enq_accepted;
  int          crd_accepted;
  int          miss_percent;    // chance that a credit op misses and gives its room back at once
  int          leave_percent;   // chance that the response port takes a waiting hit in a cycle
  bit          port_stopped;    // the response port takes nothing, as with rsp_ready low
  int          reserved;        // credits sent whose room has not come back
  int          reserved_peak;
  int          hit_waiting;     // hit responses of the model waiting at the port
  int          no_hit_waiting[SLICE_COUNT];
  int          crd_sent;
  int          multi_release;   // cycles with three or more releases
  bit          release_burst;   // the port and all four slices give room back in one cycle
  int          single_releases; // hits that a stopped port still takes, one a cycle
  int          late_percent;    // chance that a late input is high in a cycle
  bit [GAP_WINDOW-2:0] gap_history;   // the reference's empty cycles asked for before this cycle
  bit          hole_due;        // the credit port must be closed in this cycle
  bit          lane_empty_due;  // and the credit lane empty in this one
  int          holes;
  int          holes_taken;     // holes in which a grant would otherwise have been accepted

  logic [63:0] enq_expected[$];
  logic [63:0] crd_expected[$];
  logic [63:0] enq_queue[SLICE_COUNT][$];
  logic [63:0] crd_queue[SLICE_COUNT][$];

  ingress u_ingress (
    .clk            (clk),
    .rst_n          (rst_n),
    .close          (close),
    .enq_valid      (enq_valid),
    .enq_ready      (enq_ready),
    .enq_data       (enq_data),
    .crd_valid      (crd_valid),
    .crd_ready      (crd_ready),
    .crd_data       (crd_data),
    .upd_enq_valid  (upd_enq_valid),
    .upd_enq_data   (upd_enq_data),
    .upd_enq_credit (upd_enq_credit),
    .upd_crd_valid  (upd_crd_valid),
    .upd_crd_data   (upd_crd_data),
    .upd_crd_credit (upd_crd_credit),
    .upd_crd_pause  (upd_crd_pause),
    .hit_release    (hit_release),
    .rsp_no_hit     (rsp_no_hit),
    .fill_late      (fill_late),
    .idle           (idle)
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

  // A queue ID that hashes to the wanted slice.
  function automatic logic [QID_W-1:0] queue_for(logic [1:0] slice);
    logic [QID_W-1:0] qid;
    qid = QID_W'(random64());
    qid[1:0] = qid[1:0] ^ queue_slice(qid) ^ slice;
    return qid;
  endfunction

  function automatic logic [63:0] new_update();
    logic [63:0] data;
    data = random64();
    if (focus) begin
      data[QID_W-1:0] = queue_for(only_slice);
    end
    return data;
  endfunction

  // The fields that reach a slice; the rest travel as 0.
  function automatic logic [53:0] enq_fields(logic [63:0] data);
    return data[53:0];
  endfunction

  function automatic logic [36:0] crd_fields(logic [63:0] data);
    return {data[39:20], data[16:0]};
  endfunction

  // SLICE MODEL
  // Lanes are checked against the order of acceptance; each slice pops its queues at random and
  // returns a credit from a register, as the slice does. A popped credit op either misses and
  // pulses rsp_no_hit, or makes a hit response that waits for the response port, which gives
  // the room back through hit_release.
  always @(posedge clk) begin
    int releases;
    if (!rst_n) begin
      upd_enq_credit <= '0;
      upd_crd_credit <= '0;
      rsp_no_hit <= '0;
      hit_release <= 1'b0;
    end else begin
      releases = int'(hit_release);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        releases += int'(rsp_no_hit[s]);
      end
      reserved -= releases;
      if (releases >= 3) begin
        multi_release++;
      end
      if (|upd_crd_valid) begin
        reserved++;
        crd_sent++;
      end
      check(reserved <= HIT_ROOM, "credit lane within the hit response room");
      if (reserved > reserved_peak) begin
        reserved_peak = reserved;
      end
      hit_release <= 1'b0;
      if (hit_waiting != 0 && port_stopped && single_releases != 0) begin
        single_releases--;
        hit_waiting--;
        hit_release <= 1'b1;
      end else if (hit_waiting != 0 && !port_stopped && random_below(100) < leave_percent) begin
        hit_waiting--;
        hit_release <= 1'b1;
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (upd_enq_valid[s]) begin
          check(enq_expected.size() != 0, "enqueue lane without an accepted update");
          if (enq_expected.size() != 0) begin
            check(upd_enq_data == enq_fields(enq_expected[0]), "enqueue lane data in acceptance order");
            check(queue_slice(enq_expected[0][QID_W-1:0]) == 2'(s), "enqueue steered to the hashed slice");
            void'(enq_expected.pop_front());
          end
          enq_queue[s].push_back(upd_enq_data);
          check(enq_queue[s].size() <= ENQ_DEPTH, "enqueue input queue within its credits");
        end
        if (upd_crd_valid[s]) begin
          check(crd_expected.size() != 0, "credit lane without an accepted update");
          if (crd_expected.size() != 0) begin
            check(upd_crd_data == crd_fields(crd_expected[0]), "credit lane data in acceptance order");
            check(queue_slice(crd_expected[0][QID_W-1:0]) == 2'(s), "credit steered to the hashed slice");
            void'(crd_expected.pop_front());
          end
          crd_queue[s].push_back(upd_crd_data);
          check(crd_queue[s].size() <= CRD_DEPTH, "credit input queue within its credits");
        end
        check($onehot0(upd_enq_valid) && $onehot0(upd_crd_valid), "one slice per lane");
        upd_enq_credit[s] <= 1'b0;
        upd_crd_credit[s] <= 1'b0;
        if (enq_queue[s].size() != 0 && random_below(100) < pop_percent) begin
          void'(enq_queue[s].pop_front());
          upd_enq_credit[s] <= 1'b1;
        end
        if (crd_queue[s].size() != 0 && random_below(100) < pop_percent) begin
          void'(crd_queue[s].pop_front());
          upd_crd_credit[s] <= 1'b1;
          if (random_below(100) < miss_percent) begin
            no_hit_waiting[s]++;
          end else begin
            hit_waiting++;
          end
        end
        rsp_no_hit[s] <= 1'b0;
        if (no_hit_waiting[s] != 0 && (!port_stopped || miss_percent == 100)) begin
          no_hit_waiting[s]--;
          rsp_no_hit[s] <= 1'b1;
        end
      end
      if (release_burst) begin
        release_burst = 1'b0;
        hit_waiting -= 5;
        hit_release <= 1'b1;
        rsp_no_hit <= '1;
      end
    end
  end

  // PORT MONITOR
  always @(posedge clk) begin
    if (enq_valid && enq_ready) begin
      enq_expected.push_back(enq_data);
      enq_accepted++;
    end
    if (crd_valid && crd_ready) begin
      crd_expected.push_back(crd_data);
      crd_accepted++;
    end
    if (!rst_n) begin
      check(!enq_ready && !crd_ready, "ports not ready while the reset is active");
    end
    if (close && close_before) begin
      check(!(enq_valid && enq_ready) && !(crd_valid && crd_ready), "no update taken a cycle after the ports close");
    end
    close_before <= close;
  end

  // EMPTY CREDIT CYCLES
  // While more pause requests and late registers are raised in a cycle than the reference has
  // made empty cycles in the last GAP_WINDOW cycles, this one included, the credit port is closed
  // in the next cycle, and the credit lane is empty in the cycle after, whatever update waits in
  // the port register.
  always @(posedge clk) begin
    int asked;
    if (!rst_n) begin
      gap_history = '0;
      hole_due = 1'b0;
      lane_empty_due = 1'b0;
    end else begin
      if (lane_empty_due) begin
        check(upd_crd_valid == '0, "credit lane empty in the cycle after the port closed for a gap");
      end
      lane_empty_due = hole_due;
      if (hole_due) begin
        check(!crd_ready, "credit port closed in the cycle after an empty credit cycle is asked for");
        holes++;
        holes_taken += int'(crd_valid && !held_credit());
      end
      asked = $countones(upd_crd_pause) + $countones(fill_late);
      hole_due = asked > $countones(gap_history);
      gap_history = {gap_history[GAP_WINDOW-3:0], hole_due};
    end
  end

  function automatic bit held_credit();
    return crd_expected.size() != 0;
  endfunction

  always @(negedge clk) begin
    if (late_percent != 0) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        fill_late[s] = random_below(100 * SLICE_COUNT) < late_percent;
        upd_crd_pause[s] = random_below(100 * SLICE_COUNT) < late_percent;
      end
    end
  end

  // DRIVER
  // New data is offered only after a transfer, as a valid/ready source must.
  task automatic drive(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (!enq_valid || enq_ready) begin
        enq_valid = random_below(100) < offer_percent;
        enq_data = new_update();
      end
      if (!crd_valid || crd_ready) begin
        crd_valid = random_below(100) < offer_percent;
        crd_data = new_update();
      end
    end
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (enq_ready) begin
        enq_valid = 1'b0;
      end
      if (crd_ready) begin
        crd_valid = 1'b0;
      end
    end
  endtask

  task automatic reset_all(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    enq_valid = 1'b0;
    crd_valid = 1'b0;
    repeat (cycles) begin
      @(negedge clk);
    end
    enq_expected.delete();
    crd_expected.delete();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      enq_queue[s].delete();
      crd_queue[s].delete();
      no_hit_waiting[s] = 0;
    end
    reserved = 0;
    hit_waiting = 0;
    rst_n = 1'b1;
  endtask

  task automatic low_cycles_quiet();
    int low_cycles;
    low_cycles = 0;
    repeat (4 * GAP_WINDOW) begin
      @(negedge clk);
      low_cycles += int'(!crd_ready);
    end
    check(low_cycles == 0, "no empty credit cycle without a request");
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int ready_cycles;
    int taken;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    enq_accepted = 0;
    crd_accepted = 0;
    miss_percent = 30;
    leave_percent = 70;
    port_stopped = 1'b0;
    reserved = 0;
    reserved_peak = 0;
    hit_waiting = 0;
    crd_sent = 0;
    multi_release = 0;
    release_burst = 1'b0;
    single_releases = 0;
    late_percent = 0;
    gap_history = '0;
    hole_due = 1'b0;
    lane_empty_due = 1'b0;
    holes = 0;
    holes_taken = 0;
    fill_late = '0;
    upd_crd_pause = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      no_hit_waiting[s] = 0;
    end
    close = 1'b0;
    close_before = 1'b0;
    focus = 1'b0;
    only_slice = '0;
    pop_percent = 50;
    offer_percent = 80;
    enq_valid = 1'b0;
    crd_valid = 1'b0;
    enq_data = '0;
    crd_data = '0;
    rst_n = 1'b0;
    repeat (4) begin
      @(negedge clk);
    end
    rst_n = 1'b1;

    // The first cycle after the reset may accept.
    #1;
    check(enq_ready && crd_ready, "ready in the first cycle after the reset");
    check(idle, "idle after the reset");

    // Random traffic at several pop rates.
    for (int phase = 0; phase < 6; phase++) begin
      pop_percent = 10 + 20 * phase;
      leave_percent = 20 + 15 * phase;
      miss_percent = 10 + 15 * (phase % 3);
      drive(600);
    end
    pop_percent = 100;
    leave_percent = 100;
    quiet(40);
    check(reserved_peak == HIT_ROOM, "the credit lane used all of the hit response room");
    check(multi_release > 0, "several releases in one cycle");
    check(enq_expected.size() == 0 && crd_expected.size() == 0, "every accepted update reached a slice");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check(enq_queue[s].size() == 0 && crd_queue[s].size() == 0, "slice queues drained");
    end
    check(idle, "idle once every credit is back");

    // Hit response room: with the response port stopped and every credit op a hit, ten credits
    // use up the room; the lanes are then empty but the ports are not idle, and the credit port
    // closes, so no grant is accepted that would have to wait for room. One release of the port
    // and four miss pulses in one cycle let exactly five more go.
    port_stopped = 1'b1;
    miss_percent = 0;
    pop_percent = 100;
    taken = crd_sent;
    ready_cycles = crd_accepted;
    for (int n = 0; n < 100 && crd_accepted - ready_cycles < HIT_ROOM; n++) begin
      @(negedge clk);
      if (!crd_valid || crd_ready) begin
        crd_valid = crd_accepted - ready_cycles < HIT_ROOM;
        crd_data = new_update();
      end
    end
    @(negedge clk);
    crd_valid = 1'b0;
    quiet(20);
    check(crd_sent - taken == HIT_ROOM, "ten credits sent into a stopped response port");
    check(!crd_ready, "credit port closed with the room used up and the lanes empty");
    check(!idle, "not idle while hit response room is out");
    repeat (20) begin
      @(negedge clk);
      if (!crd_valid || crd_ready) begin
        crd_valid = 1'b1;
        crd_data = new_update();
      end
    end
    check(crd_sent - taken == HIT_ROOM, "no credit beyond the room");
    check(!crd_ready, "credit port not ready while the hit response room is used up");
    @(negedge clk);
    release_burst = 1'b1;
    repeat (20) begin
      @(negedge clk);
      if (!crd_valid || crd_ready) begin
        crd_valid = 1'b1;
        crd_data = new_update();
      end
    end
    check(crd_sent - taken == HIT_ROOM + 5, "five more credits after five releases in one cycle");
    single_releases = HIT_ROOM - 1;
    quiet(30);
    check(reserved == 1 && !idle, "not idle with one hit response entry out");
    single_releases = 1;
    quiet(10);
    check(reserved == 0 && idle, "idle once the last hit response entry is back");
    single_releases = 1;
    quiet(10);
    check(idle, "idle once the hit response room is back");
    port_stopped = 1'b0;
    miss_percent = 30;
    leave_percent = 100;
    quiet(60);
    check(crd_expected.size() == 0, "held credit sent once the port takes responses again");

    // Only misses, with the port stopped: the miss pulses alone keep the credits flowing.
    port_stopped = 1'b1;
    miss_percent = 100;
    taken = crd_sent;
    repeat (60) begin
      @(negedge clk);
      if (!crd_valid || crd_ready) begin
        crd_valid = 1'b1;
        crd_data = new_update();
      end
    end
    check(crd_sent - taken > 3 * HIT_ROOM, "miss pulses give the room back");
    crd_valid = 1'b0;
    port_stopped = 1'b0;
    miss_percent = 30;
    quiet(40);

    // Held update: slice 2 stops popping, so its ninth enqueue waits in the port register.
    pop_percent = 0;
    focus = 1'b1;
    only_slice = 2'd2;
    enq_valid = 1'b0;
    crd_valid = 1'b0;
    taken = enq_accepted;
    ready_cycles = 0;
    repeat (20) begin
      @(negedge clk);
      if (enq_ready) begin
        ready_cycles++;
      end
      if (!enq_valid || enq_ready) begin
        enq_valid = 1'b1;
        enq_data = new_update();
      end
    end
    @(negedge clk);
    check(enq_accepted - taken == ENQ_DEPTH + 1, "nine enqueues taken for a full slice");
    check(ready_cycles <= ENQ_DEPTH + 2, "ready falls once the update is held");
    check(!enq_ready, "port not ready while an update is held");
    check(!idle, "not idle while an update is held");
    check(enq_expected.size() == 1, "exactly one update held for the full slice");
    check(enq_queue[2].size() == ENQ_DEPTH, "the slice queue holds its eight credits");
    pop_percent = 100;
    repeat (3) begin
      @(negedge clk);
    end
    check(enq_expected.size() <= 1, "held update sent once a credit returns");
    enq_valid = 1'b0;
    quiet(30);
    check(enq_expected.size() == 0, "held updates all delivered");

    // Back-to-back to one slice with prompt pops: one update a cycle.
    pop_percent = 100;
    enq_valid = 1'b0;
    quiet(10);
    taken = enq_accepted;
    @(negedge clk);
    enq_valid = 1'b1;
    enq_data = new_update();
    repeat (50) begin
      @(negedge clk);
      if (enq_ready) begin
        enq_data = new_update();
      end
    end
    enq_valid = 1'b0;
    check(enq_accepted - taken >= 48, "one update a cycle to a slice that keeps up");
    quiet(20);
    focus = 1'b0;

    // Closing: ready falls within a cycle and rises again after.
    pop_percent = 60;
    drive(50);
    @(negedge clk);
    close = 1'b1;
    drive(30);
    check(!enq_ready && !crd_ready, "ports closed");
    quiet(30);
    check(idle, "idle while closed once the lanes drain");
    close = 1'b0;
    drive(5);
    check(enq_ready || crd_ready || enq_expected.size() != 0 || crd_expected.size() != 0, "ports open again");

    // Empty credit cycles. With every source of ready kept open, each pause request or late
    // register held high alone closes the credit port for exactly one cycle in every eight and
    // leaves the enqueue port alone; two or three held together close it two or three times in
    // eight; with none high the credit port stays open.
    pop_percent = 100;
    leave_percent = 100;
    miss_percent = 30;
    quiet(30);
    for (int source = 0; source < 2 * SLICE_COUNT + 2; source++) begin
      int low_cycles;
      int enq_low_cycles;
      int last_low;
      int raised;
      bit spaced;
      @(negedge clk);
      if (source < SLICE_COUNT) begin
        upd_crd_pause[source] = 1'b1;
        raised = 1;
      end else if (source < 2 * SLICE_COUNT) begin
        fill_late[source - SLICE_COUNT] = 1'b1;
        raised = 1;
      end else if (source == 2 * SLICE_COUNT) begin
        upd_crd_pause[1] = 1'b1;
        fill_late[2] = 1'b1;
        raised = 2;
      end else begin
        upd_crd_pause[0] = 1'b1;
        upd_crd_pause[3] = 1'b1;
        fill_late[0] = 1'b1;
        raised = 3;
      end
      low_cycles = 0;
      enq_low_cycles = 0;
      last_low = -1;
      spaced = 1'b1;
      for (int n = 0; n < 8 * GAP_WINDOW; n++) begin
        @(negedge clk);
        if (!crd_ready) begin
          spaced &= raised != 1 || last_low < 0 || n - last_low == GAP_WINDOW;
          last_low = n;
          low_cycles++;
        end
        enq_low_cycles += int'(!enq_ready);
      end
      check(low_cycles == 8 * raised, "the raised requests close the credit port as often in eight cycles as they number");
      check(spaced, "a single request's empty cycles exactly eight cycles apart");
      check(enq_low_cycles == 0, "the enqueue port stays open through the empty credit cycles");
      fill_late = '0;
      upd_crd_pause = '0;
      quiet(GAP_WINDOW);
    end
    low_cycles_quiet();

    // An update held in the port register for want of a slice credit must not go out in an
    // empty credit cycle: its credit comes back in the cycle before the gap, so it could be sent
    // in the gap itself, and the lane check above sees it if it is.
    for (int delay = 0; delay < 3; delay++) begin
      int sent_before;
      pop_percent = 0;
      focus = 1'b1;
      only_slice = 2'd1;
      crd_valid = 1'b0;
      repeat (12) begin
        @(negedge clk);
        if (!crd_valid || crd_ready) begin
          crd_valid = 1'b1;
          crd_data = new_update();
        end
      end
      @(negedge clk);
      crd_valid = crd_valid && !crd_ready;
      check(crd_queue[1].size() == CRD_DEPTH && crd_expected.size() == 1, "a credit update held for a full slice");
      sent_before = crd_sent;
      pop_percent = 100;
      @(negedge clk);
      pop_percent = 0;
      repeat (delay) @(negedge clk);
      upd_crd_pause[3] = 1'b1;
      @(negedge clk);
      upd_crd_pause[3] = 1'b0;
      repeat (4) @(negedge clk);
      check(crd_sent - sent_before == 1, "the held update goes once the gap has passed");
      pop_percent = 100;
      focus = 1'b0;
      quiet(2 * GAP_WINDOW);
    end

    // Random requests in random traffic: every empty cycle that the reference asks for is seen.
    late_percent = 15;
    for (int phase = 0; phase < 3; phase++) begin
      pop_percent = 40 + 30 * phase;
      leave_percent = 50 + 25 * phase;
      drive(800);
    end
    late_percent = 0;
    fill_late = '0;
    upd_crd_pause = '0;
    pop_percent = 100;
    leave_percent = 100;
    quiet(40);
    check(holes > 100 && holes_taken > 20, "holes made in traffic, many where a grant was offered");
    check(crd_expected.size() == 0 && idle, "every grant delivered after the holes");

    // Reset in mid-traffic, then traffic again.
    drive(100);
    reset_all(5);
    #1;
    check(enq_ready && crd_ready, "ready in the first cycle after a reset in mid-traffic");
    pop_percent = 40;
    drive(400);
    pop_percent = 100;
    quiet(40);
    check(enq_expected.size() == 0 && crd_expected.size() == 0, "every update after the reset delivered");
    check(idle, "idle at the end");

    $display("%0d enqueues and %0d credits accepted, %0d holes", enq_accepted, crd_accepted, holes);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
