package vqc_bench_pkg;

  // STATE FIELDS
  localparam int CLASS_LSB = 0;
  localparam int PKT_LSB = 3;
  localparam int DEPTH_LSB = 21;
  localparam int CREDIT_LSB = 47;
  localparam int HEAD_LSB = 71;
  localparam int TAIL_LSB = 91;
  localparam int QID_LSB = 111;
  localparam logic [127:0] CREDIT_BITS = {57'd0, 24'hFFFFFF, 47'd0};
  localparam logic [127:0] QID_BITS = {17'h1FFFF, 111'd0};
  localparam int PKT_MAX = 262143;
  localparam int RSP_PKT_MAX = 16383;
  localparam int HIT_LATENCY_LIMIT = 10;
  localparam int FILL_WAIT_LIMIT = 320;
  localparam int FILL_X_WAIT_LIMIT = 258;

  typedef struct packed {
    logic [7:0][127:0] masks;
    logic [7:0][23:0] bases;
  } codec_t;

  // QUEUE HASH
  function automatic logic [7:0] hash_of(logic [16:0] qid);
    return qid[7:0] ^ qid[15:8] ^ {7'd0, qid[16]};
  endfunction

  function automatic logic [1:0] slice_of(logic [16:0] qid);
    logic [7:0] hashed;
    hashed = hash_of(qid);
    return hashed[1:0];
  endfunction

  function automatic logic [16:0] qid_for(int slice_index, int set_index, int upper);
    logic [8:0] high;
    logic [7:0] low;
    high = upper[8:0];
    low = {set_index[5:0], slice_index[1:0]} ^ high[7:0] ^ {7'd0, high[8]};
    return {high, low};
  endfunction

  // CODEC
  function automatic logic [127:0] parallel_extract(logic [127:0] value, logic [127:0] mask);
    logic [127:0] result;
    int position;
    result = '0;
    position = 0;
    for (int index = 0; index < 128; index++) begin
      if (mask[index]) begin
        result[position] = value[index];
        position++;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] parallel_deposit(logic [127:0] value, logic [127:0] mask);
    logic [127:0] result;
    int position;
    result = '0;
    position = 0;
    for (int index = 0; index < 128; index++) begin
      if (mask[index]) begin
        result[index] = value[position];
        position++;
      end
    end
    return result;
  endfunction

  function automatic logic [23:0] zigzag(logic [23:0] delta);
    return {delta[22:0], 1'b0} ^ {24{delta[23]}};
  endfunction

  function automatic logic [23:0] unzigzag(logic [23:0] coded);
    return (coded >> 1) ^ {24{coded[0]}};
  endfunction

  function automatic logic [63:0] pack_state(logic [127:0] state, codec_t codec, output bit overflow);
    logic [127:0] coded;
    logic [127:0] gathered;
    logic [2:0] format;
    coded = state;
    coded[127:QID_LSB] = '0;
    coded[70:CREDIT_LSB] = zigzag(state[70:CREDIT_LSB] - codec.bases[state[2:0]]);
    format = 3'd7;
    overflow = 1'b1;
    for (int candidate = 7; candidate >= 0; candidate--) begin
      if ((coded & ~codec.masks[candidate]) == '0) begin
        format = candidate[2:0];
        overflow = 1'b0;
      end
    end
    gathered = parallel_extract(coded & codec.masks[format], codec.masks[format]);
    return {format, gathered[60:0]};
  endfunction

  function automatic logic [127:0] unpack_record(logic [63:0] record, logic [16:0] qid, codec_t codec);
    logic [127:0] coded;
    coded = parallel_deposit({67'd0, record[60:0]}, codec.masks[record[63:61]]);
    coded[70:CREDIT_LSB] = unzigzag(coded[70:CREDIT_LSB]) + codec.bases[coded[2:0]];
    coded[127:QID_LSB] = qid;
    return coded;
  endfunction

  // UPDATES
  function automatic logic [127:0] apply_enqueue(logic [127:0] state, logic [63:0] update);
    logic [127:0] next;
    next = state;
    if (state[20:PKT_LSB] == '0)
      next[90:HEAD_LSB] = update[53:34];
    next[2:0] = update[19:17];
    if (state[20:PKT_LSB] != 18'(PKT_MAX))
      next[20:PKT_LSB] = state[20:PKT_LSB] + 18'd1;
    next[46:DEPTH_LSB] = state[46:DEPTH_LSB] + {12'd0, update[33:20]};
    next[110:TAIL_LSB] = update[53:34];
    return next;
  endfunction

  function automatic logic [23:0] apply_grant(logic [23:0] credit, logic [63:0] update);
    return credit + {{4{update[39]}}, update[39:20]};
  endfunction

  function automatic int response_pkt(logic [127:0] state);
    return (state[20:PKT_LSB] > RSP_PKT_MAX) ? RSP_PKT_MAX : int'(state[20:PKT_LSB]);
  endfunction

  // QUEUE HISTORY
  // The updates of one queue since its record was last taken as the truth. Keeping the
  // state after each enqueue and the credit after each grant lets any write or response
  // be matched against the prefixes of both streams that it may hold.
  class queue_history;
    logic [16:0] qid;
    int generation;
    logic [127:0] enqueue_states[$];
    logic [23:0] credits[$];
    longint grant_cycles[$];
    int answered;
    int enqueue_floor;
    int grant_floor;
    int written_enqueues;
    int written_grants;
    longint last_return;
    longint wait_start;
    int wait_target;
    bit wait_open;
    bit wait_reported;
    int flush_enqueues;
    int flush_grants;
    bit flush_due;
    bit touched;

    function new(logic [16:0] id, logic [127:0] start, int epoch);
      qid = id;
      generation = epoch;
      restart(start);
    endfunction

    function void restart(logic [127:0] start);
      enqueue_states.delete();
      credits.delete();
      grant_cycles.delete();
      enqueue_states.push_back(start);
      credits.push_back(start[70:CREDIT_LSB]);
      answered = 0;
      enqueue_floor = 0;
      grant_floor = 0;
      written_enqueues = 0;
      written_grants = 0;
      last_return = -1;
      wait_open = 1'b0;
      wait_reported = 1'b0;
      flush_due = 1'b0;
      touched = 1'b0;
    endfunction

    function int enqueues();
      return enqueue_states.size() - 1;
    endfunction

    function int grants();
      return credits.size() - 1;
    endfunction

    function logic [127:0] state_at(int enqueue_index, int grant_index);
      logic [127:0] state;
      state = enqueue_states[enqueue_index];
      state[70:CREDIT_LSB] = credits[grant_index];
      return state;
    endfunction

    function logic [127:0] truth();
      return state_at(enqueues(), grants());
    endfunction

    function int pending();
      return grants() - answered;
    endfunction
  endclass

  // SCOREBOARD
  class scoreboard;
    codec_t codec;
    queue_history queues[int];
    logic [63:0] shadow[int];
    longint cycle;
    int errors;
    int generation;
    bit strict_latency;
    int overflow_writes;
    int hit_responses;
    int fill_responses;
    int merged_grants;
    int absorbed_responses;
    longint last_grant_cycle;
    int latency_worst;
    string latency_worst_case;
    longint enqueues_accepted;
    longint grants_accepted;
    longint writes_accepted;
    longint reads_accepted;

    // fill responses timed from their queue's record return
    int fill_wait_limit;
    longint ports_held_last;
    int fill_waits;
    int fill_waits_excused;
    int fill_wait_worst;
    string fill_wait_worst_case;
    bit open_waits[int];

    function new();
      codec = '0;
      errors = 0;
      generation = 0;
      strict_latency = 1'b0;
      overflow_writes = 0;
      hit_responses = 0;
      fill_responses = 0;
      merged_grants = 0;
      absorbed_responses = 0;
      latency_worst = 0;
      latency_worst_case = "";
      enqueues_accepted = 0;
      grants_accepted = 0;
      writes_accepted = 0;
      reads_accepted = 0;
      fill_wait_limit = FILL_WAIT_LIMIT;
      ports_held_last = 0;
      fill_waits = 0;
      fill_waits_excused = 0;
      fill_wait_worst = 0;
      fill_wait_worst_case = "";
    endfunction

    function void error(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    function logic [63:0] record_of(logic [16:0] qid);
      if (shadow.exists(int'(qid)))
        return shadow[int'(qid)];
      return '0;
    endfunction

    function queue_history lookup(logic [16:0] qid);
      logic [127:0] start;
      if (!queues.exists(int'(qid))) begin
        start = unpack_record(record_of(qid), qid, codec);
        queues[int'(qid)] = new(qid, start, generation);
      end
      return queues[int'(qid)];
    endfunction

    // A new configuration makes every record unreadable under the old one, so the
    // histories are dropped and rebuilt from the records when next touched.
    function void set_codec(codec_t next);
      codec = next;
      queues.delete();
      open_waits.delete();
    endfunction

    function void preload(logic [16:0] qid, logic [63:0] record);
      shadow[int'(qid)] = record;
      if (queues.exists(int'(qid)))
        queues.delete(int'(qid));
      open_waits.delete(int'(qid));
    endfunction

    // After a core reset every queue is again what its record says.
    function void resync();
      logic [127:0] start;
      open_waits.delete();
      foreach (queues[key]) begin
        start = unpack_record(record_of(queues[key].qid), queues[key].qid, codec);
        queues[key].restart(start);
      end
    endfunction

    function void on_enqueue(logic [63:0] update);
      queue_history history;
      history = lookup(update[16:0]);
      history.enqueue_states.push_back(apply_enqueue(history.enqueue_states[history.enqueues()], update));
      history.generation = generation;
      history.touched = 1'b1;
      enqueues_accepted++;
    endfunction

    function void on_grant(logic [63:0] update);
      queue_history history;
      history = lookup(update[16:0]);
      history.credits.push_back(apply_grant(history.credits[history.grants()], update));
      history.grant_cycles.push_back(cycle);
      history.generation = generation;
      history.touched = 1'b1;
      grants_accepted++;
    endfunction

    // Returns the hit latency of the response, or -1 for a fill response.
    function int on_response(logic [63:0] response, longint first_valid);
      logic [16:0] qid;
      int count;
      int latency;
      int match;
      queue_history history;
      qid = response[16:0];
      count = int'(response[24:17]);
      latency = -1;
      if (!queues.exists(int'(qid))) begin
        error($sformatf("response for queue %05h that no grant reached", qid));
        return -1;
      end
      history = queues[int'(qid)];
      if (count == 0) begin
        error($sformatf("response for queue %05h answers 0 grants", qid));
        return -1;
      end
      if (count > history.pending()) begin
        error($sformatf("response for queue %05h answers %0d grants, %0d waiting", qid, count, history.pending()));
        return -1;
      end

      // credit after the last grant answered
      if (history.credits[history.answered + count] != response[49:26]) begin
        error($sformatf("response for queue %05h (grants %0d fill %0d): credit %06h, expected %06h",
                        qid, count, response[25], response[49:26], history.credits[history.answered + count]));
      end
      history.answered += count;
      last_grant_cycle = history.grant_cycles[history.answered - 1];
      note_fill_wait(history, response[25]);
      if (history.answered > history.grant_floor)
        history.grant_floor = history.answered;

      // packet count within the enqueues accepted so far, never falling
      match = -1;
      for (int index = history.enqueue_floor; index <= history.enqueues(); index++) begin
        if (match < 0 && response_pkt(history.enqueue_states[index]) == int'(response[63:50]))
          match = index;
      end
      if (match < 0)
        error($sformatf("response for queue %05h: pkt_count %0d outside %0d..%0d", qid, response[63:50],
                        response_pkt(history.enqueue_states[history.enqueue_floor]),
                        response_pkt(history.enqueue_states[history.enqueues()])));
      else
        history.enqueue_floor = match;

      if (response[25]) begin
        fill_responses++;
        merged_grants += count;
      end else begin
        hit_responses++;
        if (count > 1)
          absorbed_responses++;
        latency = int'(first_valid - history.grant_cycles[history.answered - 1]);
        if (strict_latency && latency > HIT_LATENCY_LIMIT)
          error($sformatf("hit response for queue %05h left %0d cycles after its grant", qid, latency));
        if (latency > latency_worst) begin
          latency_worst = latency;
          latency_worst_case = $sformatf("queue %05h, grant accepted in cycle %0d, rsp_valid from cycle %0d, rsp_data %016h",
                                         qid, history.grant_cycles[history.answered - 1], first_valid, response);
        end
      end
      return latency;
    endfunction

    // FILL RESPONSE WAIT
    // Every grant still unanswered when its queue's record returns was merged into the miss
    // entry, since its queue was not cached, so the response that answers the last of them is
    // the fill response or the hit that took it over. Its wait counts from the return, and only
    // while rsp_ready and rm_wr_ready stayed high.
    function void on_return(logic [16:0] qid);
      queue_history history;
      if (!queues.exists(int'(qid)))
        return;
      history = queues[int'(qid)];
      history.last_return = cycle;
      if (history.pending() > 0 && !history.wait_open) begin
        history.wait_open = 1'b1;
        history.wait_reported = 1'b0;
        history.wait_start = cycle;
        history.wait_target = history.grants();
        open_waits[int'(qid)] = 1'b1;
      end
    endfunction

    function void note_fill_wait(queue_history history, bit fill);
      longint start;
      int waited;
      start = -1;
      if (history.wait_open && history.answered >= history.wait_target) begin
        start = history.wait_start;
        history.wait_open = 1'b0;
        open_waits.delete(int'(history.qid));
      end else if (fill && !history.wait_open && history.last_return >= 0) begin
        start = history.last_return;
      end
      if (start < 0)
        return;
      if (ports_held_last >= start) begin
        fill_waits_excused++;
        return;
      end
      waited = int'(cycle - start);
      fill_waits++;
      if (waited > fill_wait_worst) begin
        fill_wait_worst = waited;
        fill_wait_worst_case = $sformatf("queue %05h, record returned in cycle %0d, answered in cycle %0d by a %s response",
                                         history.qid, start, cycle, fill ? "fill" : "hit");
      end
      if (waited > fill_wait_limit && !history.wait_reported)
        error($sformatf("queue %05h: grants merged before its record returned in cycle %0d answered %0d cycles later",
                        history.qid, start, waited));
    endfunction

    // Called every cycle, so that a fill response that never comes fails at its limit.
    function void check_fill_waits();
      queue_history history;
      foreach (open_waits[key]) begin
        if (!queues.exists(key))
          continue;
        history = queues[key];
        if (!history.wait_reported && ports_held_last < history.wait_start &&
            cycle - history.wait_start > fill_wait_limit) begin
          history.wait_reported = 1'b1;
          error($sformatf("queue %05h: record returned in cycle %0d, grants %0d to %0d still unanswered after %0d cycles",
                          history.qid, history.wait_start, history.answered + 1, history.wait_target, fill_wait_limit));
        end
      end
    endfunction

    function void on_write(logic [16:0] qid, logic [63:0] record, bit grace);
      queue_history history;
      logic [127:0] decoded;
      logic [127:0] kept;
      logic [63:0] repacked;
      bit overflow;
      int first_enqueue;
      int last_enqueue;
      int first_grant;
      int last_grant;
      int grant_start;
      bit found;
      writes_accepted++;
      shadow[int'(qid)] = record;
      if (!queues.exists(int'(qid))) begin
        error($sformatf("record write of queue %05h that no update reached", qid));
        return;
      end
      history = queues[int'(qid)];
      if (history.generation != generation && !(grace && history.generation == generation - 1))
        error($sformatf("record write of queue %05h, not updated since the cache was cleared", qid));

      // lossless records are matched field by field
      decoded = unpack_record(record, qid, codec);
      kept = ~(CREDIT_BITS | QID_BITS);
      grant_start = (history.grant_floor > history.answered) ? history.grant_floor : history.answered;
      first_enqueue = -1;
      last_enqueue = -1;
      first_grant = -1;
      last_grant = -1;
      for (int index = history.enqueue_floor; index <= history.enqueues(); index++) begin
        if (((history.enqueue_states[index] ^ decoded) & kept) == '0) begin
          if (first_enqueue < 0)
            first_enqueue = index;
          last_enqueue = index;
        end
      end
      for (int index = grant_start; index <= history.grants(); index++) begin
        if (history.credits[index] == decoded[70:CREDIT_LSB]) begin
          if (first_grant < 0)
            first_grant = index;
          last_grant = index;
        end
      end
      found = 1'b0;
      if (first_enqueue >= 0 && first_grant >= 0) begin
        repacked = pack_state(history.state_at(last_enqueue, last_grant), codec, overflow);
        found = (repacked == record);
      end

      // lossy records are matched by packing each candidate
      if (!found) begin
        for (int enqueue_index = history.enqueues(); enqueue_index >= history.enqueue_floor; enqueue_index--) begin
          for (int grant_index = history.grants(); grant_index >= grant_start; grant_index--) begin
            if (!found) begin
              repacked = pack_state(history.state_at(enqueue_index, grant_index), codec, overflow);
              if (repacked == record) begin
                found = 1'b1;
                first_enqueue = enqueue_index;
                last_enqueue = enqueue_index;
                first_grant = grant_index;
                last_grant = grant_index;
              end
            end
          end
        end
      end
      if (!found) begin
        error($sformatf("record write of queue %05h: %016h is no state the queue passed through (latest packs to %016h)",
                        qid, record, pack_state(history.truth(), codec, overflow)));
        return;
      end
      if (overflow)
        overflow_writes++;
      history.enqueue_floor = first_enqueue;
      history.grant_floor = first_grant;
      history.written_enqueues = last_enqueue;
      history.written_grants = last_grant;
    endfunction

    function void on_read(logic [16:0] qid, bit grace);
      reads_accepted++;
      if (!queues.exists(int'(qid))) begin
        error($sformatf("record read of queue %05h that no update reached", qid));
        return;
      end
      if (queues[int'(qid)].generation != generation && !(grace && queues[int'(qid)].generation == generation - 1))
        error($sformatf("record read of queue %05h, not updated since the cache was cleared", qid));
    endfunction

    // FLUSH
    function void flush_request();
      foreach (queues[key]) begin
        queues[key].flush_enqueues = queues[key].enqueues();
        queues[key].flush_grants = queues[key].grants();
        queues[key].flush_due = 1'b1;
      end
    endfunction

    function void flush_check();
      foreach (queues[key]) begin
        if (queues[key].flush_due && queues[key].touched) begin
          if (queues[key].written_enqueues < queues[key].flush_enqueues ||
              queues[key].written_grants < queues[key].flush_grants)
            error($sformatf("after the flush the record of queue %05h holds %0d of %0d enqueues and %0d of %0d grants",
                            queues[key].qid, queues[key].written_enqueues, queues[key].flush_enqueues,
                            queues[key].written_grants, queues[key].flush_grants));
          if (queues[key].answered < queues[key].flush_grants)
            error($sformatf("after the flush queue %05h has %0d grants from before it unanswered",
                            queues[key].qid, queues[key].flush_grants - queues[key].answered));
        end
        queues[key].flush_due = 1'b0;
      end
    endfunction

    // With the engine flushed and idle, every record equals its queue's state exactly.
    function int final_check();
      bit overflow;
      logic [63:0] expected;
      int checked;
      checked = 0;
      foreach (queues[key]) begin
        if (queues[key].touched) begin
          expected = pack_state(queues[key].truth(), codec, overflow);
          if (record_of(queues[key].qid) != expected)
            error($sformatf("final record of queue %05h is %016h, expected %016h", queues[key].qid,
                            record_of(queues[key].qid), expected));
          if (queues[key].pending() != 0)
            error($sformatf("queue %05h has %0d grants never answered", queues[key].qid, queues[key].pending()));
          checked = checked + 1;
        end
      end
      return checked;
    endfunction

    function int pending_grants();
      int total;
      total = 0;
      foreach (queues[key])
        total += queues[key].pending();
      return total;
    endfunction

    function logic [127:0] truth_of(logic [16:0] qid);
      return lookup(qid).truth();
    endfunction
  endclass

endpackage
