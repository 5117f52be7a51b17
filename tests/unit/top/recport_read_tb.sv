// Unit bench of the record reads through both front ends and the core: requests, notifications, pulls answered once, and the drain after a core reset.
module recport_read_tb;
  import vqc_pkg::*;

  localparam int ENTRIES = 32;
  localparam int FILL_PLACES = 4;
  localparam int LATENCY_LIMIT = 6;

  // Entry states of the slice model
  localparam int FREE = 0;
  localparam int ASKED = 1;
  localparam int RETURNED = 2;
  localparam int NOTIFIED = 3;
  localparam int OFFERED = 4;
  localparam int PULLED = 5;
  localparam int HELD = 6;

  typedef struct {
    logic [SLOT_W-1:0] tag;
    logic [QID_W-1:0]  qid;
    int                due;
    bit                stale;
  } read_t;

  logic                                clk;
  logic                                rst_n;
  logic                                full_rst_n;
  logic                                bist_sel;

  // SLICE PORTS
  logic [SLICE_COUNT-1:0]              rreq_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0]   rreq_qid;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rreq_entry;
  logic [SLICE_COUNT-1:0]              rreq_ready;
  logic [SLICE_COUNT-1:0]              rret_valid;
  logic [1:0][RECORD_W-1:0]            rret_data;
  logic [1:0][ENTRY_W-1:0]             rret_entry;
  logic [SLICE_COUNT-1:0]              rret_notify_valid;
  logic [1:0][ENTRY_W-1:0]             rret_notify_entry;
  logic [SLICE_COUNT-1:0]              rret_pull_valid;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rret_pull_entry;
  logic [SLICE_COUNT-1:0]              rret_pull_ready;

  // FRONT ENDS TO THE CORE
  logic [1:0]                          request_valid;
  logic [1:0]                          request_slice;
  logic [1:0][QID_W-1:0]               request_qid;
  logic [1:0][ENTRY_W-1:0]             request_entry;
  logic [SLICE_COUNT-1:0]              request_pop;
  logic [1:0]                          pull_valid;
  logic [1:0]                          pull_slice;
  logic [1:0][ENTRY_W-1:0]             pull_entry;
  logic [SLICE_COUNT-1:0]              pull_pop;
  logic [SLICE_COUNT-1:0]              transfer_valid;
  logic [RECORD_W-1:0]                 transfer_data;
  logic [ENTRY_W-1:0]                  transfer_entry;
  logic [SLICE_COUNT-1:0]              notify_valid;
  logic [ENTRY_W-1:0]                  notify_entry;
  logic [1:0]                          record_turn;
  logic [1:0]                          record_valid;
  logic [1:0]                          record_slice;
  logic [1:0][RECORD_W-1:0]            record_data;
  logic [1:0]                          write_valid;
  logic [1:0]                          write_slice;
  logic [1:0][QID_W-1:0]               write_addr;
  logic [1:0]                          write_pop;
  logic [SLICE_COUNT-1:0]              write_ack;
  logic [1:0]                          front_idle;

  // RECORD MEMORY
  logic                                rm_rd_valid;
  logic                                rm_rd_ready;
  logic [QID_W-1:0]                    rm_rd_addr;
  logic [SLOT_W-1:0]                   rm_rd_tag;
  logic                                rm_rdata_valid;
  logic                                rm_rdata_ready;
  logic [RECORD_W-1:0]                 rm_rdata;
  logic [SLOT_W-1:0]                   rm_rdata_tag;
  logic                                read_event;
  logic                                drain;
  logic                                core_idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          cycle;
  int          request_percent;
  int          accept_percent;
  int          return_percent;
  int          consume_percent;
  int          pull_delay;
  int          delay_limit;
  bit          memory_holds;
  bit          reverse_returns;
  int          reads_accepted;
  int          read_events;
  int          returns_dropped;
  int          pulls_accepted;
  int          records_delivered;
  int          notifications;
  int          latency_accept_max[2];
  int          latency_offer_max[2];
  int          latency_offer_min[2];
  int          drain_cycles;
  int          stale_count;

  // SLICE MODEL
  int               entry_state[SLICE_COUNT][ENTRIES];
  logic [QID_W-1:0] entry_qid[SLICE_COUNT][ENTRIES];
  int               notify_cycle[SLICE_COUNT][ENTRIES];
  int               offer_cycle[SLICE_COUNT][ENTRIES];
  int               accept_cycle[SLICE_COUNT][ENTRIES];
  bit               read_seen[SLICE_COUNT][ENTRIES];
  int               reserved[SLICE_COUNT];
  int               held[SLICE_COUNT][$];
  read_t            outstanding[$];
  read_t            returning;          // the return offered to the port

  // DESIGN
  // The core's pops, returns and notifications reach the slices as the top wires them.
  assign rreq_ready = request_pop;
  assign rret_pull_ready = pull_pop;
  assign rret_valid = transfer_valid;
  assign rret_data = {2{transfer_data}};
  assign rret_entry = {2{transfer_entry}};
  assign rret_notify_valid = notify_valid;
  assign rret_notify_entry = {2{notify_entry}};

  record_front u_record_north (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_exit         (1'b0),
    .rreq_valid        (rreq_valid[1:0]),
    .rreq_qid          (rreq_qid[1:0]),
    .rreq_entry        (rreq_entry[1:0]),
    .rret_pull_valid   (rret_pull_valid[1:0]),
    .rret_pull_entry   (rret_pull_entry[1:0]),
    .wb_valid          (2'b00),
    .wb_data           ('0),
    .wb_ready          (),
    .wb_head_valid     (2'b00),
    .wb_head_qid       ('0),
    .wb_head_ready     (),
    .request_valid     (request_valid[0]),
    .request_slice     (request_slice[0]),
    .request_qid       (request_qid[0]),
    .request_entry     (request_entry[0]),
    .request_pop       (request_pop[1:0]),
    .pull_valid        (pull_valid[0]),
    .pull_slice        (pull_slice[0]),
    .pull_entry        (pull_entry[0]),
    .pull_pop          (pull_pop[1:0]),
    .record_turn       (record_turn[0]),
    .record_valid      (record_valid[0]),
    .record_slice      (record_slice[0]),
    .record_data       (record_data[0]),
    .write_valid       (write_valid[0]),
    .write_slice       (write_slice[0]),
    .write_addr        (write_addr[0]),
    .write_pop         (write_pop[0]),
    .idle              (front_idle[0])
  );

  record_front u_record_south (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_exit         (1'b0),
    .rreq_valid        (rreq_valid[3:2]),
    .rreq_qid          (rreq_qid[3:2]),
    .rreq_entry        (rreq_entry[3:2]),
    .rret_pull_valid   (rret_pull_valid[3:2]),
    .rret_pull_entry   (rret_pull_entry[3:2]),
    .wb_valid          (2'b00),
    .wb_data           ('0),
    .wb_ready          (),
    .wb_head_valid     (2'b00),
    .wb_head_qid       ('0),
    .wb_head_ready     (),
    .request_valid     (request_valid[1]),
    .request_slice     (request_slice[1]),
    .request_qid       (request_qid[1]),
    .request_entry     (request_entry[1]),
    .request_pop       (request_pop[3:2]),
    .pull_valid        (pull_valid[1]),
    .pull_slice        (pull_slice[1]),
    .pull_entry        (pull_entry[1]),
    .pull_pop          (pull_pop[3:2]),
    .record_turn       (record_turn[1]),
    .record_valid      (record_valid[1]),
    .record_slice      (record_slice[1]),
    .record_data       (record_data[1]),
    .write_valid       (write_valid[1]),
    .write_slice       (write_slice[1]),
    .write_addr        (write_addr[1]),
    .write_pop         (write_pop[1]),
    .idle              (front_idle[1])
  );

  recport u_recport (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .full_rst_n             (full_rst_n),
    .bist_exit              (1'b0),
    .bist_sel               (bist_sel),
    .request_valid          (request_valid),
    .request_slice          (request_slice),
    .request_qid            (request_qid),
    .request_entry          (request_entry),
    .request_pop            (request_pop),
    .pull_valid             (pull_valid),
    .pull_slice             (pull_slice),
    .pull_entry             (pull_entry),
    .pull_pop               (pull_pop),
    .transfer_valid         (transfer_valid),
    .transfer_data          (transfer_data),
    .transfer_entry         (transfer_entry),
    .notify_valid           (notify_valid),
    .notify_entry           (notify_entry),
    .record_turn            (record_turn),
    .record_valid           (record_valid),
    .record_slice           (record_slice),
    .record_data            (record_data),
    .write_valid            (write_valid),
    .write_slice            (write_slice),
    .write_addr             (write_addr),
    .write_pop              (write_pop),
    .write_ack              (write_ack),
    .rm_rd_valid            (rm_rd_valid),
    .rm_rd_ready            (rm_rd_ready),
    .rm_rd_addr             (rm_rd_addr),
    .rm_rd_tag              (rm_rd_tag),
    .rm_rdata_valid         (rm_rdata_valid),
    .rm_rdata_ready         (rm_rdata_ready),
    .rm_rdata               (rm_rdata),
    .rm_rdata_tag           (rm_rdata_tag),
    .rm_wr_valid            (),
    .rm_wr_ready            (1'b1),
    .rm_wr_addr             (),
    .rm_wr_data             (),
    .buffer_bist_ren        (1'b0),
    .buffer_bist_wen        (1'b0),
    .buffer_bist_addr       ('0),
    .buffer_bist_pattern    ('0),
    .read_event             (read_event),
    .write_event            (),
    .drain                  (drain),
    .idle                   (core_idle)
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

  // Every queue's record is a fixed function of its ID, so a misrouted return shows.
  function automatic logic [RECORD_W-1:0] record_of(logic [QID_W-1:0] qid);
    return {qid, 7'h5A, 23'(qid * 3), qid};
  endfunction

  function automatic int entries_in(int s, int state);
    int count;
    count = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      count += int'(entry_state[s][e] == state);
    end
    return count;
  endfunction

  // SLICES
  // Each slice model follows the slice's exchange: a request register held until its ready, a
  // pull register loaded only with room in the fill buffer for every pull it has made, and
  // records consumed by fills at random.
  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    read_events += int'(read_event === 1'b1);
    if (!rst_n) begin
      check(!rm_rd_valid && !rm_rdata_ready, "record port closed during the core reset");
    end
    if (rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        int pair;
        pair = s / 2;
        check(!rreq_ready[s] || rreq_valid[s], "a request ready only for an offered request");
        check(!rret_pull_ready[s] || rret_pull_valid[s], "a pull ready only for an offered pull");

        // notification
        if (rret_notify_valid[s]) begin
          int e;
          e = int'(rret_notify_entry[pair]);
          check(entry_state[s][e] == RETURNED, "notification for an entry whose read has returned");
          entry_state[s][e] = NOTIFIED;
          notify_cycle[s][e] = cycle;
          notifications++;
        end

        // record for a pull
        if (rret_valid[s]) begin
          int e;
          int by_accept;
          int by_offer;
          e = int'(rret_entry[pair]);
          check(entry_state[s][e] == PULLED, "record for an accepted pull, once");
          check(rret_data[pair] == record_of(entry_qid[s][e]), "record carries its queue's data");
          by_accept = cycle - accept_cycle[s][e];
          by_offer = cycle - offer_cycle[s][e];
          check(by_offer <= LATENCY_LIMIT, "record within 6 cycles of its pull");
          if (by_accept > latency_accept_max[pair]) begin
            latency_accept_max[pair] = by_accept;
          end
          if (by_offer > latency_offer_max[pair]) begin
            latency_offer_max[pair] = by_offer;
          end
          if (by_offer < latency_offer_min[pair]) begin
            latency_offer_min[pair] = by_offer;
          end
          entry_state[s][e] = HELD;
          held[s].push_back(e);
          records_delivered++;
        end

        // pull register
        if (rret_pull_valid[s] && rret_pull_ready[s]) begin
          entry_state[s][rret_pull_entry[s]] = PULLED;
          accept_cycle[s][rret_pull_entry[s]] = cycle;
          pulls_accepted++;
          rret_pull_valid[s] <= 1'b0;
        end
        if ((!rret_pull_valid[s] || rret_pull_ready[s]) && reserved[s] < FILL_PLACES) begin
          int start;
          start = random_below(ENTRIES);
          for (int i = 0; i < ENTRIES; i++) begin
            int e;
            e = (start + i) % ENTRIES;
            if (entry_state[s][e] == NOTIFIED && cycle - notify_cycle[s][e] >= 2 + pull_delay) begin
              entry_state[s][e] = OFFERED;
              offer_cycle[s][e] = cycle + 1;
              reserved[s]++;
              rret_pull_valid[s] <= 1'b1;
              rret_pull_entry[s] <= ENTRY_W'(e);
              break;
            end
          end
        end

        // fills
        if (held[s].size() != 0 && random_below(100) < consume_percent) begin
          int e;
          e = held[s].pop_front();
          entry_state[s][e] = FREE;
          read_seen[s][e] = 1'b0;
          reserved[s]--;
        end

        // request register; no miss is made while the update ports are closed
        if (rreq_valid[s] && rreq_ready[s]) begin
          rreq_valid[s] <= 1'b0;
        end
        if ((!rreq_valid[s] || rreq_ready[s]) && !drain && random_below(100) < request_percent) begin
          int start;
          start = random_below(ENTRIES);
          for (int i = 0; i < ENTRIES; i++) begin
            int e;
            e = (start + i) % ENTRIES;
            if (entry_state[s][e] == FREE) begin
              entry_state[s][e] = ASKED;
              entry_qid[s][e] = QID_W'(random64());
              rreq_valid[s] <= 1'b1;
              rreq_qid[s] <= entry_qid[s][e];
              rreq_entry[s] <= ENTRY_W'(e);
              break;
            end
          end
        end
      end
    end
  end

  // RECORD MEMORY
  // Reads return in any order after a random delay, or newest first, and the memory keeps
  // them across a core reset. In every cycle the drain flag shows whether reads accepted
  // before the last core reset are still out, as the model counts them.
  always @(posedge clk) begin
    if (rst_n && full_rst_n && cycle > 2) begin
      check(drain === (stale_count != 0), "drain flag follows the reads from before the core reset");
      drain_cycles += int'(drain === 1'b1);
    end
    if (rm_rdata_valid && rm_rdata_ready) begin
      int s;
      int e;
      s = int'(returning.tag[SLOT_W-1 -: 2]);
      e = int'(returning.tag[ENTRY_W-1:0]);
      if (returning.stale) begin
        stale_count--;
        returns_dropped++;
      end else begin
        check(entry_state[s][e] == ASKED, "return for an outstanding read");
        entry_state[s][e] = RETURNED;
      end
      rm_rdata_valid <= 1'b0;
    end
    if (rm_rd_valid && rm_rd_ready) begin
      read_t item;
      int s;
      int e;
      s = int'(rm_rd_tag[SLOT_W-1 -: 2]);
      e = int'(rm_rd_tag[ENTRY_W-1:0]);
      check(entry_state[s][e] == ASKED && entry_qid[s][e] == rm_rd_addr && !read_seen[s][e],
            "read carries a requested entry's slot and queue, once");
      read_seen[s][e] = 1'b1;
      item.tag = rm_rd_tag;
      item.qid = rm_rd_addr;
      item.due = cycle + 3 + random_below(delay_limit);
      item.stale = 1'b0;
      outstanding.push_back(item);
      reads_accepted++;
    end
    rm_rd_ready <= random_below(100) < accept_percent;
    if ((!rm_rdata_valid || rm_rdata_ready) && !memory_holds && random_below(100) < return_percent) begin
      int pick;
      pick = -1;
      for (int i = 0; i < outstanding.size(); i++) begin
        if (outstanding[i].due <= cycle) begin
          pick = i;
          if (!reverse_returns) begin
            break;
          end
        end
      end
      if (pick >= 0) begin
        rm_rdata_valid <= 1'b1;
        rm_rdata_tag <= outstanding[pick].tag;
        rm_rdata <= record_of(outstanding[pick].qid);
        returning = outstanding[pick];
        outstanding.delete(pick);
      end
    end
  end

  // RESETS
  // After a core reset the slices start empty and every read still out is stale.
  task automatic reset_slices();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[s][e] = FREE;
        read_seen[s][e] = 1'b0;
      end
      held[s].delete();
      reserved[s] = 0;
    end
    rreq_valid = '0;
    rret_pull_valid = '0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    for (int i = 0; i < outstanding.size(); i++) begin
      if (!outstanding[i].stale) begin
        outstanding[i].stale = 1'b1;
        stale_count++;
      end
    end
    if (rm_rdata_valid && !returning.stale) begin
      returning.stale = 1'b1;
      stale_count++;
    end
    reset_slices();
    rst_n = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic settle(int cycles);
    request_percent = 0;
    accept_percent = 100;
    return_percent = 100;
    consume_percent = 100;
    memory_holds = 1'b0;
    run(cycles);
  endtask

  function automatic bit all_idle();
    return core_idle && front_idle == 2'b11 && outstanding.size() == 0 && !rm_rdata_valid
           && rreq_valid == '0 && rret_pull_valid == '0;
  endfunction

  function automatic int entries_busy();
    int count;
    count = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      count += ENTRIES - entries_in(s, FREE);
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int accepted_before;
    int delivered_before;
    bit port_loaded;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    cycle = 0;
    reads_accepted = 0;
    read_events = 0;
    returns_dropped = 0;
    pulls_accepted = 0;
    records_delivered = 0;
    notifications = 0;
    drain_cycles = 0;
    stale_count = 0;
    latency_accept_max = '{0, 0};
    latency_offer_max = '{0, 0};
    latency_offer_min = '{99, 99};
    memory_holds = 1'b0;
    reverse_returns = 1'b0;
    delay_limit = 60;
    pull_delay = 0;
    bist_sel = 1'b0;
    rreq_valid = '0;
    rreq_qid = '0;
    rreq_entry = '0;
    rret_pull_valid = '0;
    rret_pull_entry = '0;
    rm_rd_ready = 1'b0;
    rm_rdata_valid = 1'b0;
    rm_rdata = '0;
    rm_rdata_tag = '0;
    reset_slices();

    // Power-up needs a full reset, which clears the count of outstanding reads.
    rst_n = 1'b0;
    full_rst_n = 1'b0;
    request_percent = 0;
    accept_percent = 0;
    return_percent = 0;
    consume_percent = 0;
    run(4);
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    run(2);
    check(all_idle() && !drain, "idle and not draining after the full reset");

    // Random traffic, returns in any order, pulls at once.
    request_percent = 60;
    accept_percent = 80;
    return_percent = 80;
    consume_percent = 50;
    run(3000);
    settle(400);
    check(all_idle() && entries_busy() == 0, "random reads complete");
    check(pulls_accepted == records_delivered, "every accepted pull answered");

    // Returns newest first and pulls delayed 20 cycles after their notification.
    reverse_returns = 1'b1;
    pull_delay = 20;
    request_percent = 70;
    accept_percent = 90;
    return_percent = 70;
    consume_percent = 40;
    run(2000);
    settle(600);
    check(all_idle() && entries_busy() == 0, "reads returned in reverse order with delayed pulls complete");
    reverse_returns = 1'b0;
    pull_delay = 0;

    // Every entry of every slice out at once, held in the memory, then returned newest first.
    memory_holds = 1'b1;
    request_percent = 100;
    accept_percent = 100;
    consume_percent = 100;
    run(400);
    check(entries_in(0, ASKED) == ENTRIES && entries_in(3, ASKED) == ENTRIES, "all 128 reads out at once");
    request_percent = 0;
    reverse_returns = 1'b1;
    memory_holds = 1'b0;
    return_percent = 100;
    run(600);
    check(all_idle() && entries_busy() == 0, "128 returns newest first, each pulled and answered once");
    reverse_returns = 1'b0;

    // A core reset with reads out and one more read waiting in the port register: the old
    // returns are dropped and the flag holds the update ports closed until the last is back.
    memory_holds = 1'b1;
    request_percent = 70;
    accept_percent = 90;
    run(60);
    accept_percent = 0;
    run(6);
    port_loaded = rm_rd_valid;
    check(port_loaded, "a read waits in the port register at the reset");
    core_reset(3);
    check(stale_count > 20, "reads outstanding across the core reset");
    check(!rm_rd_valid, "the waiting read cleared by the reset");
    accept_percent = 80;
    request_percent = 60;
    run(100);
    check(drain, "still draining while the memory holds");
    memory_holds = 1'b0;
    run(400);
    check(stale_count == 0 && !drain, "drain ends with the last old return");
    settle(400);
    check(all_idle() && entries_busy() == 0, "traffic after the drain completes");

    // Two core resets in quick succession, the second while draining, with late returns.
    memory_holds = 1'b1;
    request_percent = 80;
    accept_percent = 80;
    run(150);
    core_reset(2);
    memory_holds = 1'b0;
    return_percent = 20;
    delay_limit = 150;
    run(30);
    core_reset(4);
    check(drain, "draining after the second reset");
    run(400);
    settle(400);
    check(all_idle() && stale_count == 0 && !drain, "both drains end");
    delay_limit = 60;

    // A core reset with no read out leaves the ports open in the first cycle after it.
    core_reset(3);
    #1;
    check(!drain && rm_rdata_ready, "no drain and the return port ready after an idle reset");

    // A full reset clears the count; the memory is reset with it and drops its reads.
    memory_holds = 1'b1;
    request_percent = 80;
    accept_percent = 80;
    run(200);
    request_percent = 0;
    @(negedge clk);
    rst_n = 1'b0;
    full_rst_n = 1'b0;
    run(3);
    outstanding.delete();
    rm_rdata_valid = 1'b0;
    stale_count = 0;
    reset_slices();
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    memory_holds = 1'b0;
    run(2);
    check(all_idle() && !drain, "full reset clears the count of outstanding reads");
    request_percent = 60;
    accept_percent = 80;
    return_percent = 80;
    consume_percent = 60;
    run(1000);
    settle(400);
    check(all_idle() && entries_busy() == 0, "traffic after the full reset completes");

    // BIST holds new reads and returns back.
    bist_sel = 1'b1;
    request_percent = 80;
    run(3);
    accepted_before = reads_accepted;
    delivered_before = records_delivered;
    run(50);
    check(reads_accepted == accepted_before && !rm_rdata_ready, "no read and no return while BIST runs");
    request_percent = 0;
    bist_sel = 1'b0;
    settle(400);
    check(all_idle() && entries_busy() == 0, "reads complete after BIST");

    check(read_events == reads_accepted, "a read event for every accepted read");
    check(notifications == records_delivered && pulls_accepted == records_delivered,
          "every notification pulled and every pull answered once");
    check(returns_dropped > 20 && drain_cycles > 100, "the drain was exercised");
    for (int pair = 0; pair < 2; pair++) begin
      $display("pair %0d: pull offered to record %0d to %0d cycles, pull accepted to record at most %0d",
               pair, latency_offer_min[pair], latency_offer_max[pair], latency_accept_max[pair]);
    end
    $display("%0d reads, %0d records delivered, %0d old returns dropped", reads_accepted, records_delivered, returns_dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
