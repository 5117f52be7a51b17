// Unit bench of the record reads: fixed slots, returns to the slices under their return credits, and stale slots across resets with the flag that closes the update ports.
module recport_read_tb;
  import vqc_pkg::*;

  localparam int ENTRIES = 32;
  localparam int RETURN_CREDITS = 4;
  localparam int SLOTS = 1 << SLOT_W;

  typedef struct {
    logic [SLOT_W-1:0] tag;
    logic [QID_W-1:0]  qid;
    int                due;
  } read_t;

  logic                                clk;
  logic                                rst_n;
  logic                                full_rst_n;
  logic                                bist_exit;
  logic                                bist_sel;
  logic [SLICE_COUNT-1:0]              rreq_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0]   rreq_qid;
  logic [SLICE_COUNT-1:0][ENTRY_W-1:0] rreq_entry;
  logic [SLICE_COUNT-1:0]              rreq_ready;
  logic [SLICE_COUNT-1:0]              rret_valid;
  logic [RECORD_W-1:0]                 rret_data;
  logic [ENTRY_W-1:0]                  rret_entry;
  logic [SLICE_COUNT-1:0]              rret_credit;
  logic                                rm_rd_valid;
  logic                                rm_rd_ready;
  logic [QID_W-1:0]                    rm_rd_addr;
  logic [SLOT_W-1:0]                   rm_rd_tag;
  logic                                rm_rdata_valid;
  logic                                rm_rdata_ready;
  logic [RECORD_W-1:0]                 rm_rdata;
  logic [SLOT_W-1:0]                   rm_rdata_tag;
  logic                                read_event;
  logic                                stale;
  logic                                idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          cycle;
  int          request_percent;
  int          accept_percent;
  int          return_percent;
  int          consume_percent;
  int          delay_limit;
  bit          memory_holds;    // the memory takes reads but returns nothing
  int          reads_accepted;
  int          read_events;
  int          records_delivered;
  int          stale_dropped;
  int          transfers;
  int          slice_transfers[SLICE_COUNT];
  logic [SLICE_COUNT-1:0] requesting;   // slices that make new requests
  int          return_cycle[SLICE_COUNT][ENTRIES];
  int          longest_wait;            // cycles from a return to its transfer
  int          stale_history[3];        // the model's stale slots at the last three edges
  int          stale_cycles;

  // Slice model: an entry is free, waits for its read, or holds its record until its fill.
  logic [QID_W-1:0] entry_qid[SLICE_COUNT][ENTRIES];
  int               entry_state[SLICE_COUNT][ENTRIES];   // 0 free, 1 waiting, 2 held
  int               held[SLICE_COUNT][$];
  read_t            outstanding[$];
  bit               tag_busy[SLOTS];
  bit               tag_stale[SLOTS];

  recport u_recport (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .full_rst_n             (full_rst_n),
    .bist_exit              (bist_exit),
    .bist_sel               (bist_sel),
    .rreq_valid             (rreq_valid),
    .rreq_qid               (rreq_qid),
    .rreq_entry             (rreq_entry),
    .rreq_ready             (rreq_ready),
    .rret_valid             (rret_valid),
    .rret_data              (rret_data),
    .rret_entry             (rret_entry),
    .rret_credit            (rret_credit),
    .wb_valid               ('0),
    .wb_data                ('0),
    .wb_ready               (),
    .wb_head_valid          ('0),
    .wb_head_qid            ('0),
    .wb_head_ready          (),
    .wb_ack                 (),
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
    .buffer_bist_raddr      ('0),
    .buffer_bist_waddr      ('0),
    .buffer_bist_wdata      ('0),
    .return_buffer_rdata    (),
    .writeback_buffer_rdata (),
    .read_event             (read_event),
    .write_event            (),
    .stale                  (stale),
    .idle                   (idle)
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

  // SLICES
  // A slice holds a returned record until its fill consumes it, which gives the return credit
  // back.
  always @(posedge clk) begin
    cycle++;
    if (read_event) begin
      read_events++;
    end
    if (!rst_n) begin
      check(!rm_rd_valid && !rm_rdata_ready, "record port closed during the core reset");
    end
    if (rst_n) begin
      transfers += $countones(rret_valid);
      for (int s = 0; s < SLICE_COUNT; s++) begin
        // request taken
        if (rreq_valid[s] && rreq_ready[s]) begin
          entry_state[s][rreq_entry[s]] = 1;
          rreq_valid[s] <= 1'b0;
        end
        // record returned
        if (rret_valid[s]) begin
          check(entry_state[s][rret_entry] == 1, "return to an entry that waits for it");
          check(rret_data == record_of(entry_qid[s][rret_entry]), "return carries its queue's record");
          check(held[s].size() < RETURN_CREDITS, "returns within the slice's credits");
          entry_state[s][rret_entry] = 2;
          held[s].push_back(int'(rret_entry));
          records_delivered++;
          slice_transfers[s]++;
          if (cycle - return_cycle[s][rret_entry] > longest_wait) begin
            longest_wait = cycle - return_cycle[s][rret_entry];
          end
        end
        // fill consumes a record
        rret_credit[s] <= 1'b0;
        if (held[s].size() != 0 && random_below(100) < consume_percent) begin
          entry_state[s][held[s].pop_front()] = 0;
          rret_credit[s] <= 1'b1;
        end
        // next request; the update ports are closed while a slot is stale, so no miss asks
        if (!(rreq_valid[s] && !rreq_ready[s]) && requesting[s] && !stale && random_below(100) < request_percent) begin
          int entry;
          entry = random_below(ENTRIES);
          if (entry_state[s][entry] == 0) begin
            entry_state[s][entry] = 3;
            entry_qid[s][entry] = QID_W'(random64());
            rreq_valid[s] <= 1'b1;
            rreq_qid[s] <= entry_qid[s][entry];
            rreq_entry[s] <= ENTRY_W'(entry);
          end
        end
      end
    end
  end

  // STALE FLAG
  // The flag follows the model's stale slots two edges behind: one for the return register and
  // one for the flag's own. Samples are taken between edges, and a reset makes them unknown (-1).
  always @(negedge clk) begin
    stale_history[2] = stale_history[1];
    stale_history[1] = stale_history[0];
    stale_history[0] = rst_n && full_rst_n ? stale_count() : -1;
    if (stale_history[2] >= 0 && stale_history[1] >= 0 && stale_history[0] >= 0) begin
      if (stale_history[0] != 0 && stale_history[1] != 0 && stale_history[2] != 0) begin
        check(stale, "stale flag high while a slot is stale");
      end
      if (stale_history[0] == 0 && stale_history[1] == 0 && stale_history[2] == 0) begin
        check(!stale, "stale flag low once no slot is stale");
      end
    end
    stale_cycles += int'(stale === 1'b1);
  end

  // RECORD MEMORY
  // Reads return in any order after a random delay; the memory keeps its reads across resets.
  always @(posedge clk) begin
    if (rm_rd_valid && rm_rd_ready) begin
      read_t item;
      check(!tag_busy[rm_rd_tag], "no slot reused while its read is outstanding");
      check(entry_state[rm_rd_tag[6:5]][rm_rd_tag[4:0]] == 1
            && entry_qid[rm_rd_tag[6:5]][rm_rd_tag[4:0]] == rm_rd_addr, "read tag is the slice and entry of its request");
      tag_busy[rm_rd_tag] = 1'b1;
      item.tag = rm_rd_tag;
      item.qid = rm_rd_addr;
      item.due = cycle + 3 + random_below(delay_limit);
      outstanding.push_back(item);
      reads_accepted++;
    end
    if (rm_rdata_valid && rm_rdata_ready) begin
      if (tag_stale[rm_rdata_tag]) begin
        stale_dropped++;
      end
      return_cycle[rm_rdata_tag[6:5]][rm_rdata_tag[4:0]] = cycle;
      tag_busy[rm_rdata_tag] = 1'b0;
      tag_stale[rm_rdata_tag] = 1'b0;
      rm_rdata_valid <= 1'b0;
    end
    rm_rd_ready <= random_below(100) < accept_percent;
    if ((!rm_rdata_valid || rm_rdata_ready) && !memory_holds && random_below(100) < return_percent) begin
      for (int i = 0; i < outstanding.size(); i++) begin
        if (outstanding[i].due <= cycle) begin
          rm_rdata_valid <= 1'b1;
          rm_rdata_tag <= outstanding[i].tag;
          rm_rdata <= record_of(outstanding[i].qid);
          outstanding.delete(i);
          break;
        end
      end
    end
  end

  // RESETS
  // After a core reset the slices start empty, so no return may reach them for an old read.
  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    for (int t = 0; t < SLOTS; t++) begin
      tag_stale[t] = tag_busy[t];
    end
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[s][e] = 0;
      end
      held[s].delete();
    end
    rreq_valid = '0;
    rret_credit = '0;
    rst_n = 1'b1;
    #1;
    check(rm_rdata_ready || bist_sel, "return port ready in the first cycle after a core reset");
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic settle(int cycles);
    request_percent = 0;
    accept_percent = 100;
    return_percent = 100;
    consume_percent = 100;
    run(cycles);
  endtask

  function automatic int stale_count();
    int count;
    count = 0;
    for (int t = 0; t < SLOTS; t++) begin
      count += tag_stale[t];
    end
    return count;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int accepted_before;
    int stale_entry;
    int free_entry;
    int ready_cycles;
    int delivered_before[SLICE_COUNT];

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    cycle = 0;
    reads_accepted = 0;
    read_events = 0;
    records_delivered = 0;
    stale_dropped = 0;
    transfers = 0;
    stale_cycles = 0;
    stale_history = '{-1, -1, -1};
    requesting = '1;
    longest_wait = 0;
    memory_holds = 1'b0;
    delay_limit = 60;
    bist_exit = 1'b0;
    bist_sel = 1'b0;
    rreq_valid = '0;
    rreq_qid = '0;
    rreq_entry = '0;
    rret_credit = '0;
    rm_rd_ready = 1'b0;
    rm_rdata_valid = 1'b0;
    rm_rdata = '0;
    rm_rdata_tag = '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_state[s][e] = 0;
      end
      slice_transfers[s] = 0;
    end
    rst_n = 1'b0;
    full_rst_n = 1'b0;
    run(4);
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    run(2);
    check(idle, "idle after the full reset");

    // Traffic at several loads.
    for (int phase = 0; phase < 6; phase++) begin
      request_percent = 20 + 15 * phase;
      accept_percent = 40 + 10 * phase;
      return_percent = 50 + 10 * (phase % 3);
      consume_percent = 20 + 15 * (phase % 4);
      run(1500);
    end
    settle(300);
    check(outstanding.size() == 0, "every read returned");
    check(idle, "every slot free once the records are delivered");
    check(read_events == reads_accepted, "one read event per accepted read");

    // Return credits: with no fill consuming, each slice takes exactly its four credits' worth
    // of records and the rest wait in the buffer. Credits given back let the waiting records go.
    request_percent = 80;
    accept_percent = 100;
    return_percent = 100;
    consume_percent = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      delivered_before[s] = slice_transfers[s];
    end
    run(200);
    request_percent = 0;
    run(100);
    for (int s = 0; s < SLICE_COUNT; s++) begin
      check(slice_transfers[s] - delivered_before[s] == RETURN_CREDITS, "a slice without credits takes no more records");
    end
    check(outstanding.size() == 0 && reads_accepted > records_delivered && !idle,
          "returned records wait in the buffer for return credits");
    settle(300);
    check(reads_accepted == records_delivered && idle, "waiting records go once the credits come back");

    // Fairness inside a slice: slice 0 alone, consuming slowly, keeps every entry busy, and a
    // returned record waits for the others' turns only, never for ever.
    requesting = 4'b0001;
    request_percent = 100;
    consume_percent = 10;
    delay_limit = 8;
    run(100);
    longest_wait = 0;
    run(2000);
    check(longest_wait < 700, "returned records of one slice taken in turn");
    requesting = '1;
    delay_limit = 60;
    settle(400);
    check(idle, "idle after the fairness run");

    // Core reset with reads outstanding and reads waiting at the port: accepted reads turn stale,
    // their returns are dropped, and new reads never reuse them meanwhile.
    for (int round = 0; round < 6; round++) begin
      request_percent = 80;
      accept_percent = 50;
      return_percent = 50;
      consume_percent = 50;
      delay_limit = 120;
      run(200 + random_below(100));
      accept_percent = 0;
      run(8);
      core_reset(2 + round);
      check(stale_count() > 0, "reads outstanding at the reset");
      check(!idle || stale_count() == 0, "stale slots keep the table busy");
      accepted_before = records_delivered;
      request_percent = 80;
      accept_percent = 70;
      run(300);
      settle(400);
      check(stale_count() == 0, "every stale return came back and was taken");
      check(idle, "no slot lost across the core reset");
    end

    // A read that the record memory accepts on the last edge before a core reset turns stale. The
    // stale flag, which keeps the update ports closed, is high from the first cycle after the
    // reset until the stale return has come, and the entry's next read goes after it.
    settle(300);
    memory_holds = 1'b1;
    request_percent = 0;
    accept_percent = 0;
    stale_entry = 7;
    @(negedge clk);
    entry_state[1][stale_entry] = 3;
    entry_qid[1][stale_entry] = QID_W'(random64());
    rreq_valid[1] = 1'b1;
    rreq_qid[1] = entry_qid[1][stale_entry];
    rreq_entry[1] = ENTRY_W'(stale_entry);
    run(10);
    check(rm_rd_valid && rm_rd_tag == {2'd1, 5'(stale_entry)}, "read waits at the record port");
    accept_percent = 100;
    @(negedge clk);
    core_reset(3);
    check(tag_stale[{2'd1, 5'(stale_entry)}], "read accepted on the last edge before the reset");
    check(stale, "stale flag high in the first cycle after the reset");
    ready_cycles = 0;
    repeat (40) begin
      @(negedge clk);
      ready_cycles += int'(stale);
    end
    check(ready_cycles == 40, "stale flag stays high while the return is held");
    memory_holds = 1'b0;
    repeat (20) @(negedge clk);
    check(!stale && stale_count() == 0, "stale flag low once the stale return came");
    @(negedge clk);
    entry_state[1][stale_entry] = 3;
    entry_qid[1][stale_entry] = QID_W'(random64());
    rreq_valid[1] = 1'b1;
    rreq_qid[1] = entry_qid[1][stale_entry];
    rreq_entry[1] = ENTRY_W'(stale_entry);
    settle(400);
    check(entry_state[1][stale_entry] == 0, "the entry reads again after its stale return");
    check(stale_count() == 0 && idle, "stale slot freed");

    // Resets in a row while the memory holds its returns: the table keeps the stale slots across
    // the later core resets, and new reads use only the other slots.
    request_percent = 80;
    accept_percent = 80;
    consume_percent = 60;
    run(300);
    memory_holds = 1'b1;
    core_reset(3);
    run(1);
    core_reset(2);
    run(100);
    core_reset(4);
    check(stale_count() > 0, "stale slots across three core resets");
    run(200);
    memory_holds = 1'b0;
    settle(500);
    check(stale_count() == 0 && idle, "stale slots freed by their late returns");

    // Full reset clears the stale marks; the memory drops its reads with it.
    request_percent = 80;
    accept_percent = 80;
    run(300);
    memory_holds = 1'b1;
    request_percent = 0;
    core_reset(3);
    check(!idle, "stale slots before the full reset");
    @(negedge clk);
    rst_n = 1'b0;
    full_rst_n = 1'b0;
    run(3);
    outstanding.delete();
    rm_rdata_valid = 1'b0;
    for (int t = 0; t < SLOTS; t++) begin
      tag_busy[t] = 1'b0;
      tag_stale[t] = 1'b0;
    end
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    memory_holds = 1'b0;
    run(2);
    check(idle, "full reset frees every slot");
    request_percent = 60;
    accept_percent = 80;
    run(1000);
    settle(400);
    check(idle && outstanding.size() == 0, "traffic after the full reset completes");

    // BIST holds new reads back; it starts only with every slot free.
    settle(300);
    request_percent = 80;
    bist_sel = 1'b1;
    run(5);
    accepted_before = reads_accepted;
    run(50);
    check(reads_accepted == accepted_before, "no read issued while BIST runs");
    bist_sel = 1'b0;
    settle(400);
    check(idle, "idle after BIST");

    check(stale_cycles > 100, "the stale flag was exercised");
    $display("%0d reads, %0d records delivered, %0d stale returns dropped", reads_accepted, records_delivered, stale_dropped);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
