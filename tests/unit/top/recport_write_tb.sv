// Unit bench of the record writes: two-beat assembly, buffer regions, address FIFOs and acknowledgments.
module recport_write_tb;
  import vqc_pkg::*;

  localparam int PENDING_DEPTH = 16;
  localparam int HEADS_AHEAD = 4;

  typedef struct {
    logic [QID_W-1:0]    qid;
    logic [RECORD_W-1:0] record;
  } victim_t;

  logic                              clk;
  logic                              rst_n;
  logic                              full_rst_n;
  logic                              bist_exit;
  logic                              bist_sel;
  logic [SLICE_COUNT-1:0]            wb_valid;
  logic [SLICE_COUNT-1:0][31:0]      wb_data;
  logic [SLICE_COUNT-1:0]            wb_ready;
  logic [SLICE_COUNT-1:0]            wb_head_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0] wb_head_qid;
  logic [SLICE_COUNT-1:0]            wb_head_ready;
  logic [SLICE_COUNT-1:0]            wb_ack;
  logic                              rm_wr_valid;
  logic                              rm_wr_ready;
  logic [QID_W-1:0]                  rm_wr_addr;
  logic [RECORD_W-1:0]               rm_wr_data;
  logic                              write_event;
  logic                              idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          make_percent;
  int          head_percent;
  int          beat_percent;
  int          accept_percent;
  int          epoch;
  int          writes;
  int          write_events;
  int          acks;
  int          address_waits;   // cycles with a buffered record whose address has not come
  bit          head_stopped[SLICE_COUNT];
  int          slice_writes[SLICE_COUNT];
  int          made[SLICE_COUNT];
  bit          high_beat[SLICE_COUNT];
  int          heads_sent[SLICE_COUNT];      // heads taken by the top and not yet acknowledged
  victim_t     pending[SLICE_COUNT][$];      // the slice's writeback-pending FIFO
  victim_t     unsent_head[SLICE_COUNT][$];
  victim_t     unsent_record[SLICE_COUNT][$];
  victim_t     unwritten[SLICE_COUNT][$];
  int          written[SLICE_COUNT];         // writes accepted and not yet acknowledged
  logic        held_valid;
  logic [QID_W-1:0]    held_addr;
  logic [RECORD_W-1:0] held_data;

  recport u_recport (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .full_rst_n             (full_rst_n),
    .bist_exit              (bist_exit),
    .bist_sel               (bist_sel),
    .rreq_valid             ('0),
    .rreq_qid               ('0),
    .rreq_entry             ('0),
    .rreq_ready             (),
    .rret_valid             (),
    .rret_data              (),
    .rret_entry             (),
    .rret_credit            ('0),
    .wb_valid               (wb_valid),
    .wb_data                (wb_data),
    .wb_ready               (wb_ready),
    .wb_head_valid          (wb_head_valid),
    .wb_head_qid            (wb_head_qid),
    .wb_head_ready          (wb_head_ready),
    .wb_ack                 (wb_ack),
    .rm_rd_valid            (),
    .rm_rd_ready            (1'b1),
    .rm_rd_addr             (),
    .rm_rd_tag              (),
    .rm_rdata_valid         (1'b0),
    .rm_rdata_ready         (),
    .rm_rdata               ('0),
    .rm_rdata_tag           ('0),
    .rm_wr_valid            (rm_wr_valid),
    .rm_wr_ready            (rm_wr_ready),
    .rm_wr_addr             (rm_wr_addr),
    .rm_wr_data             (rm_wr_data),
    .buffer_bist_ren        (1'b0),
    .buffer_bist_wen        (1'b0),
    .buffer_bist_raddr      ('0),
    .buffer_bist_waddr      ('0),
    .buffer_bist_wdata      ('0),
    .return_buffer_rdata    (),
    .writeback_buffer_rdata (),
    .read_event             (),
    .write_event            (write_event),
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

  // A record names its slice and reset epoch, so a write can be traced to its victim.
  function automatic logic [RECORD_W-1:0] record_for(int slice, int number);
    return {8'(epoch), 2'(slice), 22'(number), 32'(random64())};
  endfunction

  function automatic int slice_of(logic [RECORD_W-1:0] record);
    return int'(record[55:54]);
  endfunction

  // SLICES
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (wb_head_valid[s] && wb_head_ready[s]) begin
          void'(unsent_head[s].pop_front());
          heads_sent[s]++;
          wb_head_valid[s] <= 1'b0;
        end
        if (wb_valid[s] && wb_ready[s]) begin
          if (high_beat[s]) begin
            void'(unsent_record[s].pop_front());
          end
          high_beat[s] = !high_beat[s];
          wb_valid[s] <= 1'b0;
        end
        if (wb_ack[s]) begin
          acks++;
          check(written[s] > 0, "acknowledgment follows an accepted write of that slice");
          check(pending[s].size() > 0, "acknowledgment with a pending writeback");
          if (written[s] > 0 && pending[s].size() > 0) begin
            written[s]--;
            heads_sent[s]--;
            void'(pending[s].pop_front());
          end
        end
        check(heads_sent[s] <= HEADS_AHEAD, "at most four heads ahead of acknowledgments");

        // new victim
        if (pending[s].size() < PENDING_DEPTH && random_below(100) < make_percent) begin
          victim_t item;
          item.qid = QID_W'(random64());
          item.record = record_for(s, made[s]);
          made[s]++;
          pending[s].push_back(item);
          unsent_head[s].push_back(item);
          unsent_record[s].push_back(item);
          unwritten[s].push_back(item);
        end

        // next head, at most four ahead of the acknowledgments
        if (!(wb_head_valid[s] && !wb_head_ready[s]) && unsent_head[s].size() != 0
            && heads_sent[s] < HEADS_AHEAD && !head_stopped[s]
            && random_below(100) < head_percent) begin
          wb_head_valid[s] <= 1'b1;
          wb_head_qid[s] <= unsent_head[s][0].qid;
        end

        // next beat
        if (!(wb_valid[s] && !wb_ready[s]) && unsent_record[s].size() != 0 && random_below(100) < beat_percent) begin
          wb_valid[s] <= 1'b1;
          wb_data[s] <= high_beat[s] ? unsent_record[s][0].record[63:32] : unsent_record[s][0].record[31:0];
        end
      end
    end
  end

  // RECORD MEMORY
  always @(posedge clk) begin
    if (!rst_n) begin
      check(!rm_wr_valid, "no write offered during the core reset");
      held_valid <= 1'b0;
    end else begin
      if (held_valid) begin
        check(rm_wr_valid && rm_wr_addr == held_addr && rm_wr_data == held_data, "write held while not taken");
      end
      held_valid <= rm_wr_valid && !rm_wr_ready;
      held_addr <= rm_wr_addr;
      held_data <= rm_wr_data;
      if (write_event) begin
        write_events++;
      end
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (u_recport.u_writeback.count_q[s] != 0 && u_recport.u_writeback.address_count_q[s] == 0) begin
          address_waits++;
        end
      end
      if (rm_wr_valid && rm_wr_ready) begin
        int s;
        writes++;
        s = slice_of(rm_wr_data);
        check(int'(rm_wr_data[63:56]) == (epoch & 255), "no write of a record from before the reset");
        check(unwritten[s].size() != 0, "write of a record that a slice sent");
        if (unwritten[s].size() != 0) begin
          check(rm_wr_data == unwritten[s][0].record, "records of a slice written in order and whole");
          check(rm_wr_addr == unwritten[s][0].qid, "address from the slice's head FIFO");
          void'(unwritten[s].pop_front());
        end
        written[s]++;
        slice_writes[s]++;
      end
    end
    rm_wr_ready <= random_below(100) < accept_percent;
  end

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic drain(int cycles);
    make_percent = 0;
    head_percent = 100;
    beat_percent = 100;
    accept_percent = 100;
    run(cycles);
  endtask

  // Every record made so far has both its beats in the top.
  function automatic bit records_in();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (unsent_record[s].size() != 0 || wb_valid[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit all_acknowledged();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      if (pending[s].size() != 0 || written[s] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic clear_slices();
    for (int s = 0; s < SLICE_COUNT; s++) begin
      pending[s].delete();
      unsent_head[s].delete();
      unsent_record[s].delete();
      unwritten[s].delete();
      written[s] = 0;
      heads_sent[s] = 0;
      high_beat[s] = 1'b0;
    end
    wb_valid = '0;
    wb_head_valid = '0;
  endtask

  // SEQUENCE
  initial begin
    int seed;
    int writes_before;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    epoch = 1;
    writes = 0;
    write_events = 0;
    acks = 0;
    address_waits = 0;
    bist_exit = 1'b0;
    bist_sel = 1'b0;
    wb_data = '0;
    wb_head_qid = '0;
    rm_wr_ready = 1'b0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      made[s] = 0;
      head_stopped[s] = 1'b0;
      slice_writes[s] = 0;
    end
    clear_slices();
    rst_n = 1'b0;
    full_rst_n = 1'b0;
    run(4);
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    run(2);
    check(idle, "idle after reset");

    // Traffic at several loads, heads sometimes behind their records.
    for (int phase = 0; phase < 8; phase++) begin
      make_percent = 10 + 10 * phase;
      head_percent = 20 + 10 * phase;
      beat_percent = 40 + 8 * phase;
      accept_percent = 30 + 10 * phase;
      run(1500);
    end
    drain(200);
    check(all_acknowledged(), "every write accepted and acknowledged");
    check(idle, "idle once drained");
    check(write_events == writes && acks == writes, "one event and one acknowledgment per write");
    check(address_waits > 0, "records waited for their addresses");

    // Full rate: every slice evicting, the memory always ready.
    writes_before = writes;
    make_percent = 100;
    head_percent = 100;
    beat_percent = 100;
    accept_percent = 100;
    run(1000);
    $display("%0d writes in 1000 cycles at full load", writes - writes_before);
    check(writes - writes_before >= 950, "about one write a cycle at full load");
    drain(200);
    check(all_acknowledged() && idle, "drained after full load");

    // A record whose address has not come holds back only its own slice: slice 0 sends records
    // but no queue IDs, and the other slices keep writing at full rate.
    head_stopped[0] = 1'b1;
    make_percent = 100;
    head_percent = 100;
    beat_percent = 100;
    accept_percent = 100;
    run(50);
    writes_before = writes;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      slice_writes[s] = 0;
    end
    run(300);
    check(slice_writes[0] == 0, "no write of a slice without its address");
    check(writes - writes_before >= 280, "other slices write at full rate while one waits for addresses");
    head_stopped[0] = 1'b0;
    drain(200);
    check(all_acknowledged() && idle, "the waiting slice's records go once their addresses come");

    // BIST holds writes back and clears the pointers at its exit. The slices finish their records
    // and stop first, as they do once the engine is quiesced.
    make_percent = 30;
    head_percent = 50;
    beat_percent = 60;
    accept_percent = 60;
    run(300);
    make_percent = 0;
    head_percent = 0;
    beat_percent = 100;
    for (int n = 0; n < 100 && !records_in(); n++) begin
      run(1);
    end
    run(4);
    bist_sel = 1'b1;
    run(3);
    writes_before = writes;
    run(40);
    check(writes - writes_before <= 1, "no write issued while BIST runs");
    bist_sel = 1'b0;
    drain(200);
    check(all_acknowledged() && idle, "buffered writes complete after BIST");
    bist_sel = 1'b1;
    run(20);
    @(negedge clk);
    bist_exit = 1'b1;
    bist_sel = 1'b0;
    @(negedge clk);
    bist_exit = 1'b0;
    make_percent = 40;
    head_percent = 60;
    beat_percent = 60;
    accept_percent = 70;
    run(1500);
    drain(200);
    check(all_acknowledged() && idle, "writes after a BIST exit");

    // Core reset in mid-traffic drops what is buffered; later writes carry only new records.
    for (int round = 0; round < 4; round++) begin
      make_percent = 60;
      head_percent = 70;
      beat_percent = 70;
      accept_percent = 40;
      run(300 + random_below(200));
      @(negedge clk);
      rst_n = 1'b0;
      run(3 + round);
      clear_slices();
      epoch++;
      rst_n = 1'b1;
      run(1);
      check(idle, "empty after the core reset");
      run(800);
      drain(200);
      check(all_acknowledged() && idle, "writes after the core reset");
    end

    $display("%0d writes, %0d acknowledgments, %0d cycles a record waited for its address", writes, acks, address_waits);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
