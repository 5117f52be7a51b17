// Unit bench of the update ports: steering, input queue credits, the held update and port closing.
module ingress_tb;
  import vqc_pkg::*;

  localparam int ENQ_DEPTH = 8;
  localparam int CRD_DEPTH = 4;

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
  logic [63:0]            upd_enq_data;
  logic [SLICE_COUNT-1:0] upd_enq_credit;
  logic [SLICE_COUNT-1:0] upd_crd_valid;
  logic [63:0]            upd_crd_data;
  logic [SLICE_COUNT-1:0] upd_crd_credit;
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
  function automatic logic [63:0] enq_fields(logic [63:0] data);
    return {10'd0, data[53:0]};
  endfunction

  function automatic logic [63:0] crd_fields(logic [63:0] data);
    return {24'd0, data[39:20], 3'd0, data[16:0]};
  endfunction

  // SLICE MODEL
  // Lanes are checked against the order of acceptance; each slice pops its queues at random and
  // returns a credit from a register, as the slice does.
  always @(posedge clk) begin
    if (!rst_n) begin
      upd_enq_credit <= '0;
      upd_crd_credit <= '0;
    end else begin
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
        end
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
    end
    rst_n = 1'b1;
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
      drive(600);
    end
    pop_percent = 100;
    quiet(40);
    check(enq_expected.size() == 0 && crd_expected.size() == 0, "every accepted update reached a slice");
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check(enq_queue[s].size() == 0 && crd_queue[s].size() == 0, "slice queues drained");
    end
    check(idle, "idle once every credit is back");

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

    $display("%0d enqueues and %0d credits accepted", enq_accepted, crd_accepted);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
