// Unit bench of the record writes through both front ends and the core: whole records in each slice's order at the address of its head, acknowledgments, and the write channel held back.
module recport_write_tb;
  import vqc_pkg::*;

  localparam int PENDING_DEPTH = 16;
  localparam int HEADS_AHEAD = 4;
  localparam int RECORD_DELAY = 3;

  logic                                clk;
  logic                                rst_n;
  logic                                full_rst_n;
  logic                                bist_sel;
  logic                                bist_exit;

  // SLICE PORTS
  logic [SLICE_COUNT-1:0]              wb_valid;
  logic [SLICE_COUNT-1:0][RECORD_W-1:0] wb_data;
  logic [SLICE_COUNT-1:0]              wb_ready;
  logic [SLICE_COUNT-1:0]              wb_head_valid;
  logic [SLICE_COUNT-1:0][QID_W-1:0]   wb_head_qid;
  logic [SLICE_COUNT-1:0]              wb_head_ready;
  logic [SLICE_COUNT-1:0]              wb_ack;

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
  logic                                rm_wr_valid;
  logic                                rm_wr_ready;
  logic [QID_W-1:0]                    rm_wr_addr;
  logic [RECORD_W-1:0]                 rm_wr_data;
  logic                                write_event;
  logic                                core_idle;

  int          passed;
  int          failed;
  logic [63:0] random_state;
  int          cycle;
  int          victim_percent;
  int          ready_percent;
  bit          ready_held_low;
  logic [SLICE_COUNT-1:0] producing;
  int          writes;
  int          write_events;
  int          acks;
  int          consecutive[SLICE_COUNT];   // runs of three writes of a slice on consecutive cycles
  int          last_write[SLICE_COUNT];
  int          run_length[SLICE_COUNT];
  bit          held_valid;
  logic [QID_W-1:0]    held_addr;
  logic [RECORD_W-1:0] held_data;
  bit          reset_had_write;     // a write waited in the port when a core reset began
  int          window_writes;
  bit          window_on;

  // SLICE MODEL
  // Victims of a slice in order, kept until the next reset: made, heads sent, records sent,
  // written, acknowledged.
  logic [QID_W-1:0]    victim_qid[SLICE_COUNT][$];
  logic [RECORD_W-1:0] victim_record[SLICE_COUNT][$];
  int                  victim_made[SLICE_COUNT][$];
  int                  heads_sent[SLICE_COUNT];
  int                  records_sent[SLICE_COUNT];
  int                  written[SLICE_COUNT];
  int                  acked[SLICE_COUNT];
  int                  serial[SLICE_COUNT];

  // DESIGN
  // The core's acknowledgments reach the slices as the top wires them.
  assign wb_ack = write_ack;

  record_front u_record_north (
    .clk               (clk),
    .rst_n             (rst_n),
    .bist_exit         (bist_exit),
    .rreq_valid        (2'b00),
    .rreq_qid          ('0),
    .rreq_entry        ('0),
    .rret_pull_valid   (2'b00),
    .rret_pull_entry   ('0),
    .wb_valid          (wb_valid[1:0]),
    .wb_data           (wb_data[1:0]),
    .wb_ready          (wb_ready[1:0]),
    .wb_head_valid     (wb_head_valid[1:0]),
    .wb_head_qid       (wb_head_qid[1:0]),
    .wb_head_ready     (wb_head_ready[1:0]),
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
    .bist_exit         (bist_exit),
    .rreq_valid        (2'b00),
    .rreq_qid          ('0),
    .rreq_entry        ('0),
    .rret_pull_valid   (2'b00),
    .rret_pull_entry   ('0),
    .wb_valid          (wb_valid[3:2]),
    .wb_data           (wb_data[3:2]),
    .wb_ready          (wb_ready[3:2]),
    .wb_head_valid     (wb_head_valid[3:2]),
    .wb_head_qid       (wb_head_qid[3:2]),
    .wb_head_ready     (wb_head_ready[3:2]),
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
    .bist_exit              (bist_exit),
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
    .buffer_bist_addr       ('0),
    .buffer_bist_pattern    ('0),
    .read_event             (),
    .write_event            (write_event),
    .drain                  (),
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

  always @(negedge clk) begin
    cycle++;
  end

  // SLICES
  // Each slice model makes victims while its pending FIFO has room, sends their queue IDs up to
  // HEADS_AHEAD ahead of the acknowledgments, and sends each record whole a few cycles later.
  always @(posedge clk) begin
    write_events += int'(write_event === 1'b1);
    if (rst_n) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (wb_ack[s]) begin
          check(acked[s] < written[s], "acknowledgment only for a write the memory accepted");
          acked[s]++;
          acks++;
        end

        // heads
        if (wb_head_valid[s] && wb_head_ready[s]) begin
          heads_sent[s]++;
          wb_head_valid[s] <= 1'b0;
        end
        if ((!wb_head_valid[s] || wb_head_ready[s])) begin
          int next;
          next = heads_sent[s];
          if (next < victim_qid[s].size() && next - acked[s] < HEADS_AHEAD) begin
            wb_head_valid[s] <= 1'b1;
            wb_head_qid[s] <= victim_qid[s][next];
          end
        end

        // records
        if (wb_valid[s] && wb_ready[s]) begin
          records_sent[s]++;
          wb_valid[s] <= 1'b0;
        end
        if (!wb_valid[s] || wb_ready[s]) begin
          int index;
          index = records_sent[s];
          if (index < victim_qid[s].size() && cycle - victim_made[s][index] >= RECORD_DELAY) begin
            wb_valid[s] <= 1'b1;
            wb_data[s] <= victim_record[s][index];
          end
        end

        // new victims; each queue ID carries its slice and a serial number
        if (producing[s] && victim_qid[s].size() - acked[s] < PENDING_DEPTH && random_below(100) < victim_percent) begin
          victim_qid[s].push_back({2'(s), 15'(serial[s])});
          victim_record[s].push_back(random64());
          victim_made[s].push_back(cycle);
          serial[s]++;
        end
      end
    end
  end

  // RECORD MEMORY
  // Every accepted write must be its slice's next victim, with its record. While the channel
  // waits, its valid, address and data hold.
  always @(posedge clk) begin
    if (!rst_n) begin
      check(!rm_wr_valid, "write channel closed during the core reset");
      reset_had_write |= held_valid;
    end
    if (held_valid && rst_n) begin
      check(rm_wr_valid && rm_wr_addr == held_addr && rm_wr_data == held_data, "a waiting write holds");
    end
    held_valid = rm_wr_valid && !rm_wr_ready && rst_n;
    held_addr = rm_wr_addr;
    held_data = rm_wr_data;
    if (rm_wr_valid && rm_wr_ready) begin
      int s;
      int index;
      s = int'(rm_wr_addr[QID_W-1 -: 2]);
      index = written[s];
      check(index < victim_qid[s].size() && rm_wr_addr == victim_qid[s][index], "write at its slice's next head, in order");
      check(index < victim_qid[s].size() && rm_wr_data == victim_record[s][index], "write carries the record of its address");
      check(written[s] < records_sent[s], "write only after its record was sent");
      // The write waiting in the port and the next issued make two; a third needs the next
      // address offered in the cycle of the pop.
      run_length[s] = last_write[s] == cycle - 1 ? run_length[s] + 1 : 1;
      if (run_length[s] == 3) begin
        consecutive[s]++;
      end
      last_write[s] = cycle;
      written[s]++;
      writes++;
      window_writes += int'(window_on);
    end
    rm_wr_ready <= !ready_held_low && random_below(100) < ready_percent;
  end

  // RESETS
  task automatic reset_slices();
    writes = 0;
    write_events = 0;
    acks = 0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      victim_qid[s].delete();
      victim_record[s].delete();
      victim_made[s].delete();
      heads_sent[s] = 0;
      records_sent[s] = 0;
      written[s] = 0;
      acked[s] = 0;
      last_write[s] = -10;
      run_length[s] = 0;
    end
    wb_valid = '0;
    wb_head_valid = '0;
    held_valid = 1'b0;
  endtask

  task automatic core_reset(int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    reset_slices();
    rst_n = 1'b1;
  endtask

  task automatic run(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic settle(int cycles);
    victim_percent = 0;
    ready_percent = 100;
    ready_held_low = 1'b0;
    run(cycles);
  endtask

  function automatic bit all_done();
    bit done;
    done = core_idle && front_idle == 2'b11 && wb_valid == '0 && wb_head_valid == '0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      done = done && victim_qid[s].size() == acked[s];
    end
    return done;
  endfunction

  // SEQUENCE
  initial begin
    int seed;
    int writes_before;

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'(seed);
    passed = 0;
    failed = 0;
    cycle = 0;
    window_writes = 0;
    window_on = 1'b0;
    for (int s = 0; s < SLICE_COUNT; s++) begin
      consecutive[s] = 0;
      serial[s] = 0;
    end
    producing = '1;
    bist_sel = 1'b0;
    bist_exit = 1'b0;
    wb_data = '0;
    wb_head_qid = '0;
    rm_wr_ready = 1'b0;
    ready_held_low = 1'b0;
    victim_percent = 0;
    ready_percent = 100;
    reset_slices();

    rst_n = 1'b0;
    full_rst_n = 1'b0;
    run(4);
    rst_n = 1'b1;
    full_rst_n = 1'b1;
    run(2);
    check(all_done(), "idle after the full reset");

    // Random victims on every slice, the write channel ready at random.
    victim_percent = 40;
    ready_percent = 70;
    run(3000);
    settle(300);
    check(all_done(), "random writes complete and acknowledged");

    // The write channel held by rm_wr_ready low: nothing is written and the waiting write holds.
    victim_percent = 60;
    ready_percent = 100;
    run(200);
    ready_held_low = 1'b1;
    run(1);
    writes_before = writes;
    run(200);
    check(writes == writes_before, "no write accepted while rm_wr_ready is low");
    check(rm_wr_valid, "a write waits at the channel");
    ready_held_low = 1'b0;
    settle(400);
    check(all_done(), "held writes complete");

    // One slice alone, with a backlog: its writes go on consecutive cycles.
    for (int s = 0; s < SLICE_COUNT; s++) begin
      int earlier;
      earlier = consecutive[s];
      producing = '0;
      producing[s] = 1'b1;
      victim_percent = 100;
      ready_held_low = 1'b1;
      run(60);
      ready_held_low = 1'b0;
      ready_percent = 100;
      run(100);
      check(consecutive[s] > earlier, "three of one slice's writes on consecutive cycles");
      settle(200);
      check(all_done(), "one slice's writes complete");
    end
    producing = '1;

    // Every slice busy with the channel always ready: the channel's rate.
    victim_percent = 100;
    ready_percent = 100;
    run(300);
    window_on = 1'b1;
    run(1000);
    window_on = 1'b0;
    $display("write channel: %0d writes in 1000 cycles with every slice busy", window_writes);
    check(window_writes >= 950, "the write channel carries a write nearly every cycle");
    settle(300);
    check(all_done(), "busy writes complete");

    // A core reset in mid-traffic: the slices start empty and the regions with them.
    victim_percent = 50;
    ready_percent = 60;
    run(500);
    ready_held_low = 1'b1;
    run(10);
    reset_had_write = 1'b0;
    core_reset(3);
    ready_held_low = 1'b0;
    check(reset_had_write, "a write waited in the port at the core reset");
    run(1000);
    settle(300);
    check(all_done(), "writes after a core reset complete");

    // BIST holds the records waiting in the regions back. The write already in the port
    // register may still go; it would not be there, since BIST starts only when quiesced.
    victim_percent = 60;
    ready_percent = 100;
    run(200);
    ready_held_low = 1'b1;
    run(30);
    victim_percent = 0;
    run(60);
    bist_sel = 1'b1;
    @(negedge clk);
    ready_held_low = 1'b0;
    writes_before = writes;
    run(40);
    check(writes - writes_before <= 1, "no write issued while BIST is selected");
    bist_sel = 1'b0;
    settle(300);
    check(writes - writes_before > 4 && all_done(), "writes held by BIST complete afterwards");

    // A BIST exit clears the regions and address FIFOs; traffic goes on after it.
    bist_sel = 1'b1;
    run(20);
    @(negedge clk);
    bist_exit = 1'b1;
    @(negedge clk);
    bist_exit = 1'b0;
    bist_sel = 1'b0;
    check(all_done(), "idle after a BIST exit");
    victim_percent = 40;
    ready_percent = 80;
    run(1000);
    settle(300);
    check(all_done(), "writes after BIST complete");

    check(write_events == writes && acks == writes, "a write event and an acknowledgment for every write");
    $display("%0d writes since the last reset, runs of three per slice %0d %0d %0d %0d", writes, consecutive[0], consecutive[1],
             consecutive[2], consecutive[3]);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
