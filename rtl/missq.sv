// Miss entries with their pending deltas, refetch requests, fill buffer and writeback bookkeeping.
module missq
  import vqc_pkg::*;
#(
  parameter int MISS_DEPTH = 24,
  parameter int FILL_DEPTH = 4,
  parameter int PENDING_DEPTH = 16,
  parameter int PENDING_AHEAD = 2,
  parameter int RECORD_DEPTH = 4,
  localparam int OPERAND_W = POINTER_W + LENGTH_W + CLASS_W,
  localparam int FREE_W = $clog2(MISS_DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,

  // ISSUE AT L
  input  logic                  issue_fill,
  input  logic                  reserve_victim,
  output logic [FREE_W-1:0]     free_count,
  output logic                  fill_ready,
  output logic [QID_W-1:0]      fill_qid,
  output logic [SET_W-1:0]      fill_set,
  output logic                  writeback_room,
  output logic                  missq_empty,
  output logic                  writeback_idle,

  // SEARCH AT D
  input  logic                  d_miss,
  input  logic [QID_W-1:0]      d_qid,

  // MISS AT X
  input  logic                  miss_valid,
  input  logic                  miss_enqueue,
  input  logic [QID_W-1:0]      miss_qid,
  input  logic [OPERAND_W-1:0]  miss_operand,

  // FILL AT X
  input  logic                  fill_done,
  output logic [STATE_W-1:0]    fill_record,
  output logic [COUNT_W-1:0]    merge_count,
  output logic [DEPTH_W-1:0]    merge_bytes,
  output logic [POINTER_W-1:0]  merge_first,
  output logic [POINTER_W-1:0]  merge_last,
  output logic [CLASS_W-1:0]    merge_class,
  output logic [CREDIT_W-1:0]   merge_credit,
  output logic [COUNT_W-1:0]    merge_grants,

  // VICTIM AT X
  input  logic                  victim_valid,
  input  logic [QID_W-1:0]      victim_qid,

  // COMPRESS AND DECOMPRESS
  input  logic                  record_valid,
  input  logic [RECORD_W-1:0]   record,
  output logic                  decode_valid,
  output logic [RECORD_W-1:0]   decode_record,
  output logic [ENTRY_W-1:0]    decode_entry,
  input  logic                  decoded_valid,
  input  logic [STATE_W-1:0]    decoded_state,
  input  logic [ENTRY_W-1:0]    decoded_entry,

  // TOP
  output logic                  rreq_valid,
  output logic [QID_W-1:0]      rreq_qid,
  output logic [ENTRY_W-1:0]    rreq_entry,
  input  logic                  rreq_ready,
  input  logic                  rret_valid,
  input  logic [RECORD_W-1:0]   rret_data,
  input  logic [ENTRY_W-1:0]    rret_entry,
  input  logic                  rret_notify_valid,
  input  logic [ENTRY_W-1:0]    rret_notify_entry,
  output logic                  rret_pull_valid,
  output logic [ENTRY_W-1:0]    rret_pull_entry,
  input  logic                  rret_pull_ready,
  output logic                  wb_valid,
  output logic [RECORD_W-1:0]   wb_data,
  input  logic                  wb_ready,
  output logic                  wb_head_valid,
  output logic [QID_W-1:0]      wb_head_qid,
  input  logic                  wb_head_ready,
  input  logic                  wb_ack
);

  localparam int BYTES_W = LENGTH_W + COUNT_W;
  localparam int PENDING_PLACE_W = $clog2(PENDING_DEPTH) + 1;
  localparam int REQUEST_W = $clog2(MISS_DEPTH);
  localparam int COUNT_MAX = (1 << COUNT_W) - 1;
  localparam int RESERVED_W = $clog2(FILL_DEPTH + 1);

  // ENTRIES
  logic [MISS_DEPTH-1:0]         entry_valid;
  logic [MISS_DEPTH-1:0]         entry_held;
  logic [PENDING_PLACE_W-1:0]    entry_hold [MISS_DEPTH];
  logic [QID_W-1:0]              entry_qid [MISS_DEPTH];
  logic [COUNT_W-1:0]            entry_count [MISS_DEPTH];
  logic [BYTES_W-1:0]            entry_bytes [MISS_DEPTH];
  logic [POINTER_W-1:0]          entry_first [MISS_DEPTH];
  logic [POINTER_W-1:0]          entry_last [MISS_DEPTH];
  logic [CLASS_W-1:0]            entry_class [MISS_DEPTH];
  logic [CREDIT_W-1:0]           entry_credit [MISS_DEPTH];
  logic [COUNT_W-1:0]            entry_grants [MISS_DEPTH];

  // SEARCH RESULTS CARRIED FROM D TO X
  logic [MISS_DEPTH-1:0]         search_match;
  logic                          chain;
  logic [MISS_DEPTH-1:0]         x_read_select;
  logic                          x_pending_match;
  logic [PENDING_PLACE_W-1:0]    x_pending_pointer;

  // MERGE AT X
  logic [MISS_DEPTH-1:0]         first_free;
  logic                          merging;
  logic [MISS_DEPTH-1:0]         target;
  logic [COUNT_W-1:0]            read_count;
  logic [BYTES_W-1:0]            read_bytes;
  logic [POINTER_W-1:0]          read_first;
  logic [POINTER_W-1:0]          read_last;
  logic [CLASS_W-1:0]            read_class;
  logic [CREDIT_W-1:0]           read_credit;
  logic [COUNT_W-1:0]            read_grants;
  logic [COUNT_W-1:0]            old_count;
  logic [BYTES_W-1:0]            old_bytes;
  logic [POINTER_W-1:0]          old_first;
  logic [POINTER_W-1:0]          old_last;
  logic [CLASS_W-1:0]            old_class;
  logic [CREDIT_W-1:0]           old_credit;
  logic [COUNT_W-1:0]            old_grants;
  logic [COUNT_W-1:0]            new_count;
  logic [BYTES_W-1:0]            new_bytes;
  logic [POINTER_W-1:0]          new_first;
  logic [POINTER_W-1:0]          new_last;
  logic [CLASS_W-1:0]            new_class;
  logic [CREDIT_W-1:0]           new_credit;
  logic [COUNT_W-1:0]            new_grants;
  logic [CLASS_W-1:0]            operand_class;
  logic [LENGTH_W-1:0]           operand_length;
  logic [POINTER_W-1:0]          operand_pointer;
  logic [GRANT_W-1:0]            operand_grant;

  // HOLD
  logic                          w_victim_valid;
  logic [QID_W-1:0]              w_victim_qid;
  logic [PENDING_PLACE_W-1:0]    w_victim_pointer;
  logic                          victim_hold;
  logic [PENDING_PLACE_W-1:0]    hold_pointer;
  logic                          hold_new;
  logic                          ready_new;
  logic [MISS_DEPTH-1:0]         pending_now;
  logic [MISS_DEPTH-1:0]         released;
  logic [MISS_DEPTH-1:0]         release_first;
  logic                          release_valid;
  logic [ENTRY_W-1:0]            release_entry;
  logic [ENTRY_W-1:0]            target_entry;

  // REQUEST ORDER
  logic [ENTRY_W-1:0]            request_store [MISS_DEPTH];
  logic [REQUEST_W-1:0]          request_head;
  logic [REQUEST_W-1:0]          request_tail;
  logic [REQUEST_W:0]            request_count;
  logic [REQUEST_W:0]            request_added;
  logic [REQUEST_W-1:0]          request_second;
  logic                          request_load;

  // PULLS
  logic [MISS_DEPTH-1:0]         entry_returned;
  logic [MISS_DEPTH-1:0]         pull_pick;
  logic [ENTRY_W-1:0]            pull_pick_entry;
  logic                          pull_load;
  logic [RESERVED_W-1:0]         fill_reserved;

  // FILL AND WRITEBACK
  logic [QID_W-1:0]              decoded_qid;
  logic                          pending_room;
  logic                          pending_empty;
  logic                          record_room;
  logic                          record_empty;
  logic                          pending_search_match;
  logic [PENDING_PLACE_W-1:0]    pending_search_pointer;
  logic [PENDING_PLACE_W-1:0]    pending_head;
  logic [PENDING_PLACE_W-1:0]    pending_count;
  logic [PENDING_PLACE_W-1:0]    pending_tail;

  // Index arithmetic wraps at the ring's size, which need not be a power of two.
  function automatic logic [REQUEST_W-1:0] ring_next(input logic [REQUEST_W-1:0] index);
    return index == REQUEST_W'(MISS_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic in_pending(input logic [PENDING_PLACE_W-1:0] pointer,
                                      input logic [PENDING_PLACE_W-1:0] head,
                                      input logic [PENDING_PLACE_W-1:0] count);
    logic [PENDING_PLACE_W-1:0] offset;
    offset = pointer - head;
    return offset < count;
  endfunction

  // SEARCH AT D
  // The entry that the op in D will read at X is found a cycle early by its queue ID, for a
  // miss and for a fill alike, since a fill's entry holds its queue until the fill's X. The
  // op in X may still allocate the entry that the op in D needs, so that case takes the
  // target of X (a chain).
  always_comb begin
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      search_match[entry] = entry_valid[entry] && entry_qid[entry] == d_qid;
    end
  end

  assign chain = miss_valid && d_qid == miss_qid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merging <= 1'b0;
    end else begin
      merging <= d_miss && (chain || search_match != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (chain) begin
      x_read_select <= target;
    end else begin
      x_read_select <= search_match;
    end
    x_pending_match <= pending_search_match;
    x_pending_pointer <= pending_search_pointer;
  end

  // TARGET AT X
  always_comb begin
    first_free = '0;
    for (int entry = MISS_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        first_free = '0;
        first_free[entry] = 1'b1;
      end
    end
  end

  assign target = merging ? x_read_select : first_free;

  always_comb begin
    target_entry = '0;
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      if (target[entry]) begin
        target_entry = ENTRY_W'(entry);
      end
    end
  end

  // READ PORT AT X
  // A merge and a fill never meet in X, so they share one read of the deltas, through a
  // one-hot select registered at D.
  always_comb begin
    read_count = '0;
    read_bytes = '0;
    read_first = '0;
    read_last = '0;
    read_class = '0;
    read_credit = '0;
    read_grants = '0;
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      if (x_read_select[entry]) begin
        read_count = read_count | entry_count[entry];
        read_bytes = read_bytes | entry_bytes[entry];
        read_first = read_first | entry_first[entry];
        read_last = read_last | entry_last[entry];
        read_class = read_class | entry_class[entry];
        read_credit = read_credit | entry_credit[entry];
        read_grants = read_grants | entry_grants[entry];
      end
    end
  end

  // MERGE
  // A new entry starts from zero deltas.
  assign old_count = merging ? read_count : '0;
  assign old_bytes = merging ? read_bytes : '0;
  assign old_first = merging ? read_first : '0;
  assign old_last = merging ? read_last : '0;
  assign old_class = merging ? read_class : '0;
  assign old_credit = merging ? read_credit : '0;
  assign old_grants = merging ? read_grants : '0;

  assign operand_class = miss_operand[0 +: CLASS_W];
  assign operand_length = miss_operand[CLASS_W +: LENGTH_W];
  assign operand_pointer = miss_operand[CLASS_W + LENGTH_W +: POINTER_W];
  assign operand_grant = miss_operand[0 +: GRANT_W];

  always_comb begin
    new_count = old_count;
    new_bytes = old_bytes;
    new_first = old_first;
    new_last = old_last;
    new_class = old_class;
    new_credit = old_credit;
    new_grants = old_grants;
    if (miss_enqueue) begin
      new_count = old_count + 1'b1;
      new_bytes = old_bytes + BYTES_W'(operand_length);
      new_last = operand_pointer;
      new_class = operand_class;
      if (old_count == '0) begin
        new_first = operand_pointer;
      end
    end else begin
      new_grants = old_grants + 1'b1;
      new_credit = old_credit + {{(CREDIT_W - GRANT_W){operand_grant[GRANT_W-1]}}, operand_grant};
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      if (miss_valid && target[entry]) begin
        entry_count[entry] <= new_count;
        entry_bytes[entry] <= new_bytes;
        entry_first[entry] <= new_first;
        entry_last[entry] <= new_last;
        entry_class[entry] <= new_class;
        entry_credit[entry] <= new_credit;
        entry_grants[entry] <= new_grants;
        if (!merging) begin
          entry_qid[entry] <= miss_qid;
          entry_hold[entry] <= hold_pointer;
        end
      end
    end
  end

  // HOLD FOR A PENDING WRITEBACK
  // A new entry waits while its queue's write is pending: found at D in the FIFO, or the victim
  // of the fill now in W, which joined the FIFO after that search. Held entries check their
  // place in the FIFO again every cycle, so an acknowledgment that came first cannot strand them.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      w_victim_valid <= 1'b0;
    end else begin
      w_victim_valid <= victim_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_victim_qid <= victim_qid;
    w_victim_pointer <= pending_tail;
  end

  assign victim_hold = w_victim_valid && w_victim_qid == miss_qid;
  assign hold_pointer = victim_hold ? w_victim_pointer : x_pending_pointer;
  assign hold_new = (victim_hold || x_pending_match) && in_pending(hold_pointer, pending_head, pending_count);
  assign ready_new = miss_valid && !merging && !hold_new;

  always_comb begin
    for (int entry = 0; entry < MISS_DEPTH; entry++) begin
      pending_now[entry] = in_pending(entry_hold[entry], pending_head, pending_count);
      released[entry] = entry_held[entry] && !pending_now[entry];
    end
  end

  // One acknowledgment frees at most one queue, so one release per cycle is enough.
  always_comb begin
    release_first = '0;
    release_entry = '0;
    for (int entry = MISS_DEPTH - 1; entry >= 0; entry--) begin
      if (released[entry]) begin
        release_first = '0;
        release_first[entry] = 1'b1;
        release_entry = ENTRY_W'(entry);
      end
    end
  end

  assign release_valid = released != '0;

  // ENTRY STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
      entry_held <= '0;
      free_count <= FREE_W'(MISS_DEPTH);
    end else begin
      for (int entry = 0; entry < MISS_DEPTH; entry++) begin
        if (miss_valid && !merging && target[entry]) begin
          entry_valid[entry] <= 1'b1;
          entry_held[entry] <= hold_new;
        end else begin
          if (fill_done && x_read_select[entry]) begin
            entry_valid[entry] <= 1'b0;
          end
          if (release_first[entry]) begin
            entry_held[entry] <= 1'b0;
          end
        end
      end
      free_count <= free_count - FREE_W'(miss_valid && !merging) + FREE_W'(fill_done);
    end
  end

  assign missq_empty = free_count == FREE_W'(MISS_DEPTH);

  // REQUEST ORDER
  // Entries queue for the refetch port in the order they become ready; a released entry was
  // allocated earlier than a new one, so it goes first.
  assign request_second = ring_next(request_tail);

  always_ff @(posedge clk) begin
    if (release_valid) begin
      request_store[request_tail] <= release_entry;
    end
    if (ready_new) begin
      if (release_valid) begin
        request_store[request_second] <= target_entry;
      end else begin
        request_store[request_tail] <= target_entry;
      end
    end
  end

  // The port's ready only picks between two counts, since it arrives late.
  assign request_load = (!rreq_valid || rreq_ready) && request_count != '0;
  assign request_added = request_count + (REQUEST_W+1)'(release_valid) + (REQUEST_W+1)'(ready_new);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      request_head <= '0;
      request_tail <= '0;
      request_count <= '0;
    end else begin
      if (release_valid && ready_new) begin
        request_tail <= ring_next(request_second);
      end else if (release_valid || ready_new) begin
        request_tail <= request_second;
      end
      if (request_load) begin
        request_head <= ring_next(request_head);
      end
      if (request_load) begin
        request_count <= request_added - 1'b1;
      end else begin
        request_count <= request_added;
      end
    end
  end

  // REFETCH REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rreq_valid <= 1'b0;
    end else if (request_load) begin
      rreq_valid <= 1'b1;
    end else if (rreq_ready) begin
      rreq_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      rreq_entry <= request_store[request_head];
      rreq_qid <= entry_qid[request_store[request_head]];
    end
  end

  // RETURNED FLAGS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_returned <= '0;
    end else begin
      for (int entry = 0; entry < MISS_DEPTH; entry++) begin
        if (rret_notify_valid && rret_notify_entry == ENTRY_W'(entry)) begin
          entry_returned[entry] <= 1'b1;
        end else if (pull_load && pull_pick[entry]) begin
          entry_returned[entry] <= 1'b0;
        end
      end
    end
  end

  // PULL CHOICE
  // Returned entries are pulled in turn by entry number, starting after the last one pulled,
  // so none waits behind more than MISS_DEPTH - 1 others.
  always_comb begin
    pull_pick = '0;
    pull_pick_entry = '0;
    for (int entry = MISS_DEPTH - 1; entry >= 0; entry--) begin
      if (entry_returned[entry]) begin
        pull_pick = '0;
        pull_pick[entry] = 1'b1;
        pull_pick_entry = ENTRY_W'(entry);
      end
    end
    for (int entry = MISS_DEPTH - 1; entry >= 0; entry--) begin
      if (entry_returned[entry] && ENTRY_W'(entry) > rret_pull_entry) begin
        pull_pick = '0;
        pull_pick[entry] = 1'b1;
        pull_pick_entry = ENTRY_W'(entry);
      end
    end
  end

  // FILL ROOM
  // A pull holds its place in the fill buffer from the cycle it is loaded until its fill
  // reaches X, so the records of accepted pulls always find room.
  assign pull_load = (!rret_pull_valid || rret_pull_ready) && entry_returned != '0
                     && fill_reserved != RESERVED_W'(FILL_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fill_reserved <= '0;
    end else begin
      fill_reserved <= fill_reserved + RESERVED_W'(pull_load) - RESERVED_W'(fill_done);
    end
  end

  // PULL REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rret_pull_valid <= 1'b0;
      rret_pull_entry <= '0;
    end else begin
      if (pull_load) begin
        rret_pull_valid <= 1'b1;
        rret_pull_entry <= pull_pick_entry;
      end else if (rret_pull_ready) begin
        rret_pull_valid <= 1'b0;
      end
    end
  end

  // FILL BUFFER
  assign decoded_qid = entry_qid[decoded_entry];

  fill_buffer #(.DEPTH(FILL_DEPTH)) u_fill_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .rret_valid    (rret_valid),
    .rret_data     (rret_data),
    .rret_entry    (rret_entry),
    .decode_valid  (decode_valid),
    .decode_record (decode_record),
    .decode_entry  (decode_entry),
    .decoded_valid (decoded_valid),
    .decoded_state (decoded_state),
    .decoded_qid   (decoded_qid),
    .fill_ready    (fill_ready),
    .fill_qid      (fill_qid),
    .fill_set      (fill_set),
    .issue_fill    (issue_fill),
    .fill_done     (fill_done),
    .fill_record   (fill_record)
  );

  // DELTAS FOR THE FILL AT X
  assign merge_count = read_count;
  assign merge_bytes = DEPTH_W'(read_bytes);
  assign merge_first = read_first;
  assign merge_last = read_last;
  assign merge_class = read_class;
  assign merge_credit = read_credit;
  assign merge_grants = read_grants;

  // WRITEBACK
  wb_pending #(.DEPTH(PENDING_DEPTH), .AHEAD(PENDING_AHEAD)) u_wb_pending (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .reserve        (reserve_victim),
    .room           (pending_room),
    .empty          (pending_empty),
    .push           (victim_valid),
    .push_qid       (victim_qid),
    .tail           (pending_tail),
    .search_qid     (d_qid),
    .search_match   (pending_search_match),
    .search_pointer (pending_search_pointer),
    .head           (pending_head),
    .count          (pending_count),
    .wb_head_valid  (wb_head_valid),
    .wb_head_qid    (wb_head_qid),
    .wb_head_ready  (wb_head_ready),
    .wb_ack         (wb_ack)
  );

  wb_out #(.DEPTH(RECORD_DEPTH)) u_wb_out (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .reserve      (reserve_victim),
    .room         (record_room),
    .empty        (record_empty),
    .record_valid (record_valid),
    .record       (record),
    .wb_valid     (wb_valid),
    .wb_data      (wb_data),
    .wb_ready     (wb_ready)
  );

  assign writeback_room = pending_room && record_room;
  assign writeback_idle = pending_empty && record_empty;

  // CHECKS
  // The checks wait for the first reset. Each entry's place in the exchange with the top is
  // followed here alone, so these flops drive nothing but the checks.
  logic                  checks_on;
  logic [MISS_DEPTH-1:0] check_requested;
  logic [MISS_DEPTH-1:0] check_pulled;

  initial checks_on = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_on <= 1'b1;
    end
    if (!rst_n || clear) begin
      check_requested <= '0;
      check_pulled <= '0;
    end else begin
      for (int entry = 0; entry < MISS_DEPTH; entry++) begin
        if (rreq_valid && rreq_ready && rreq_entry == ENTRY_W'(entry)) begin
          check_requested[entry] <= 1'b1;
        end else if (rret_notify_valid && rret_notify_entry == ENTRY_W'(entry)) begin
          check_requested[entry] <= 1'b0;
        end
        if (rret_pull_valid && rret_pull_ready && rret_pull_entry == ENTRY_W'(entry)) begin
          check_pulled[entry] <= 1'b1;
        end else if (rret_valid && rret_entry == ENTRY_W'(entry)) begin
          check_pulled[entry] <= 1'b0;
        end
      end
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   !rret_notify_valid || check_requested[rret_notify_entry])
    else $error("return notified for an entry that waits for no record");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   !rret_valid || check_pulled[rret_entry])
    else $error("record returned for an entry that was not pulled");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   int'(fill_reserved) <= FILL_DEPTH)
    else $error("fill buffer reserved beyond its depth");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || clear !== 1'b0 || !checks_on)
                   !(miss_valid && (miss_enqueue ? old_count : old_grants) == COUNT_W'(COUNT_MAX)))
    else $error("merge count past its limit");

endmodule
