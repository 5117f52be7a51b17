// Record front end of a pair of slices: merged requests and pulls, writeback addresses and whole writeback records.
module record_front
  import vqc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        bist_exit,

  // SLICES
  input  logic [1:0]                  rreq_valid,
  input  logic [1:0][QID_W-1:0]       rreq_qid,
  input  logic [1:0][ENTRY_W-1:0]     rreq_entry,
  input  logic [1:0]                  rret_pull_valid,
  input  logic [1:0][ENTRY_W-1:0]     rret_pull_entry,
  input  logic [1:0]                  wb_valid,
  input  logic [1:0][RECORD_W-1:0]    wb_data,
  output logic [1:0]                  wb_ready,
  input  logic [1:0]                  wb_head_valid,
  input  logic [1:0][QID_W-1:0]       wb_head_qid,
  output logic [1:0]                  wb_head_ready,

  // RECORD PORT CORE
  output logic                        request_valid,
  output logic                        request_slice,
  output logic [QID_W-1:0]            request_qid,
  output logic [ENTRY_W-1:0]          request_entry,
  input  logic [1:0]                  request_pop,
  output logic                        pull_valid,
  output logic                        pull_slice,
  output logic [ENTRY_W-1:0]          pull_entry,
  input  logic [1:0]                  pull_pop,
  input  logic                        record_turn,     // the next cycle may carry a record
  output logic                        record_valid,
  output logic                        record_slice,
  output logic [RECORD_W-1:0]         record_data,
  output logic                        write_valid,
  output logic                        write_slice,
  output logic [QID_W-1:0]            write_addr,
  input  logic                        write_pop,
  output logic                        idle
);

  // Two addresses a slice keep one slice's writes back to back; the slice sends its heads up to
  // 2 ahead of their acknowledgments and waits for room here.
  localparam int ADDRESS_DEPTH = 2;
  localparam int ADDRESS_POINTER_W = $clog2(ADDRESS_DEPTH);
  localparam int ADDRESS_LEVEL_W = ADDRESS_POINTER_W + 1;
  localparam int WAITING_W = 5;                   // records of one slice in the core, at most 16

  logic                               request_prefer_q;
  logic                               pull_prefer_q;
  logic [1:0]                         take_ready_q;
  logic                               take_last_q;
  logic [1:0][ADDRESS_DEPTH-1:0][QID_W-1:0] address_q;
  logic [1:0][ADDRESS_POINTER_W-1:0]  address_write_q;
  logic [1:0][ADDRESS_POINTER_W-1:0]  address_read_q;
  logic [1:0][ADDRESS_LEVEL_W-1:0]    address_count_q;
  logic [1:0]                         head_ready_q;
  logic [1:0][WAITING_W-1:0]          waiting_q;
  logic [1:0]                         have_one_q;      // a record and its address wait
  logic [1:0]                         have_two_q;      // and another behind them
  logic                               write_prefer_q;
  logic                               offered_q;

  logic [1:0]                         request_open;
  logic                               request_pick;
  logic [1:0]                         pull_open;
  logic                               pull_pick;
  logic [1:0]                         take;
  logic [1:0]                         record_waiting;
  logic                               take_pick;
  logic [1:0]                         head_take;
  logic [1:0]                         popped;
  logic [1:0]                         write_open;
  logic [1:0][ADDRESS_POINTER_W-1:0]  write_read;
  logic                               write_prefer;
  logic                               write_pick;

  // REQUESTS
  // The slices' request registers are offered as they are. The core's pop of a taken request
  // is the slice's ready on the next edge, and that request is no longer offered meanwhile.
  assign request_open = rreq_valid & ~request_pop;
  assign request_pick = request_open[request_prefer_q] ? request_prefer_q : ~request_prefer_q;
  assign request_valid = |request_open;
  assign request_slice = request_pick;
  assign request_qid = rreq_qid[request_pick];
  assign request_entry = rreq_entry[request_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_prefer_q <= 1'b0;
    end else if (|request_pop) begin
      request_prefer_q <= request_pop[0];
    end
  end

  // PULLS
  assign pull_open = rret_pull_valid & ~pull_pop;
  assign pull_pick = pull_open[pull_prefer_q] ? pull_prefer_q : ~pull_prefer_q;
  assign pull_valid = |pull_open;
  assign pull_slice = pull_pick;
  assign pull_entry = rret_pull_entry[pull_pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pull_prefer_q <= 1'b0;
    end else if (|pull_pop) begin
      pull_prefer_q <= pull_pop[0];
    end
  end

  // RECORDS
  // A slice's whole record goes straight from its output register into the core, in a cycle
  // that the core gave this pair; the ready for that cycle is set a cycle ahead. A waiting
  // slice is chosen, the other slice first when both wait, otherwise the slice that sent the
  // last record, since its next one often follows.
  assign take = wb_valid & take_ready_q;
  assign record_waiting = wb_valid & ~take;
  assign take_pick = record_waiting[~take_last_q] ? ~take_last_q : take_last_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_ready_q <= '0;
      take_last_q <= 1'b0;
    end else begin
      take_ready_q[0] <= record_turn && !take_pick;
      take_ready_q[1] <= record_turn && take_pick;
      if (|take) begin
        take_last_q <= take[1];
      end
    end
  end

  assign wb_ready = take_ready_q;
  assign record_valid = |take;
  assign record_slice = take_ready_q[1];
  assign record_data = wb_data[take_ready_q[1]];

  // WRITEBACK ADDRESSES
  // A slice's write is offered once its record is in the core and its address is here. The
  // core's pop of a taken write reaches these counts on the next edge, so in that cycle the
  // offer already skips the taken write.
  assign head_take = wb_head_valid & head_ready_q;

  for (genvar s = 0; s < 2; s++) begin : g_address
    logic [ADDRESS_LEVEL_W-1:0]address_next;
    logic [WAITING_W-1:0] waiting_next;

    assign popped[s] = write_pop && offered_q == 1'(s);
    assign address_next = address_count_q[s] + ADDRESS_LEVEL_W'(head_take[s]) - ADDRESS_LEVEL_W'(popped[s]);
    assign waiting_next = waiting_q[s] + WAITING_W'(take[s]) - WAITING_W'(popped[s]);
    assign write_open[s] = popped[s] ? have_two_q[s] : have_one_q[s];
    assign write_read[s] = address_read_q[s] + ADDRESS_POINTER_W'(popped[s]);

    always_ff @(posedge clk) begin
      if (!rst_n || bist_exit) begin
        address_write_q[s] <= '0;
        address_read_q[s] <= '0;
        address_count_q[s] <= '0;
        head_ready_q[s] <= 1'b0;
        waiting_q[s] <= '0;
        have_one_q[s] <= 1'b0;
        have_two_q[s] <= 1'b0;
      end else begin
        address_write_q[s] <= address_write_q[s] + ADDRESS_POINTER_W'(head_take[s]);
        address_read_q[s] <= write_read[s];
        address_count_q[s] <= address_next;
        // A pop on this edge is not counted, which costs a head one cycle at most.
        head_ready_q[s] <= address_next < ADDRESS_LEVEL_W'(ADDRESS_DEPTH);
        waiting_q[s] <= waiting_next;
        have_one_q[s] <= address_next != '0 && waiting_next != '0;
        have_two_q[s] <= address_next > ADDRESS_LEVEL_W'(1) && waiting_next > WAITING_W'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (head_take[s]) begin
        address_q[s][address_write_q[s]] <= wb_head_qid[s];
      end
    end
  end

  assign wb_head_ready = head_ready_q;

  // WRITE OFFER
  // After a pop the other slice goes first, so the two slices' writes interleave.
  assign write_prefer = write_pop ? ~offered_q : write_prefer_q;
  assign write_pick = write_open[write_prefer] ? write_prefer : ~write_prefer;
  assign write_valid = |write_open;
  assign write_slice = write_pick;
  assign write_addr = address_q[write_pick][write_read[write_pick]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_prefer_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      write_prefer_q <= write_prefer;
      offered_q <= write_pick;
    end
  end

  assign idle = ~|address_count_q[0] & ~|address_count_q[1] & ~|waiting_q[0] & ~|waiting_q[1];

endmodule
