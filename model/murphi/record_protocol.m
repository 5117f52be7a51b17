const
  QUEUE_COUNT: 3;
  WAY_COUNT: 2;
  MISS_DEPTH: 2;
  PENDING_DEPTH: 2;
  SLOT_COUNT: 2;
  ADDRESS_DEPTH: 4;
  UPDATE_LIMIT: 2;

  -- 1 holds a full reset until no read is outstanding at the record memory
  FULL_RESET_WAITS: 1;

type
  queue_t: 0..QUEUE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..MISS_DEPTH-1;
  slot_t: 0..SLOT_COUNT-1;
  count_t: 0..UPDATE_LIMIT;
  pending_count_t: 0..PENDING_DEPTH;
  address_count_t: 0..ADDRESS_DEPTH;

  line_t: record
    valid: boolean;
    queue: queue_t;
    value: count_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_HELD, ENTRY_READY, ENTRY_SENT };

  entry_record_t: record
    state: entry_state_t;
    queue: queue_t;
    delta: count_t;
    slot: slot_t;
  end;

  slot_state_t: enum { SLOT_FREE, SLOT_ISSUED, SLOT_ACCEPTED, SLOT_RETURNED, SLOT_STALE };

  slot_record_t: record
    state: slot_state_t;
    entry: entry_t;
    queue: queue_t;
    data: count_t;
  end;

  read_record_t: record
    valid: boolean;
    queue: queue_t;
    data: count_t;
  end;

  writeback_record_t: record
    queue: queue_t;
    value: count_t;
  end;

var
  -- SLICE
  line: array [way_t] of line_t;
  entry: array [entry_t] of entry_record_t;
  pending: array [0..PENDING_DEPTH-1] of queue_t;
  pending_count: pending_count_t;
  pending_unsent: pending_count_t;
  flushing: boolean;

  -- TOP
  slot: array [slot_t] of slot_record_t;
  writeback: array [0..PENDING_DEPTH-1] of writeback_record_t;
  writeback_count: pending_count_t;
  address: array [0..ADDRESS_DEPTH-1] of queue_t;
  address_count: address_count_t;
  acks: pending_count_t;

  -- RECORD MEMORY
  memory: array [queue_t] of count_t;
  read_flight: array [slot_t] of read_record_t;

  -- GHOSTS
  accepted: array [queue_t] of count_t;
  latest: array [queue_t] of count_t;
  closed: boolean;

-- HELPERS

function is_pending(q: queue_t): boolean;
begin
  for i: 0..PENDING_DEPTH-1 do
    if i < pending_count & pending[i] = q then
      return true;
    end;
  end;
  return false;
end;

function line_of(q: queue_t): boolean;
begin
  return exists w: way_t do line[w].valid & line[w].queue = q end;
end;

function entry_of(q: queue_t): boolean;
begin
  return exists e: entry_t do entry[e].state != ENTRY_FREE & entry[e].queue = q end;
end;

function drained(): boolean;
begin
  return (forall e: entry_t do entry[e].state = ENTRY_FREE end)
    & (forall s: slot_t do slot[s].state = SLOT_FREE & !read_flight[s].valid end)
    & pending_count = 0
    & writeback_count = 0
    & address_count = 0
    & acks = 0;
end;

function quiesced(): boolean;
begin
  return !flushing & drained();
end;

procedure clear_entry(e: entry_t);
begin
  entry[e].state := ENTRY_FREE;
  undefine entry[e].queue;
  undefine entry[e].delta;
  undefine entry[e].slot;
end;

procedure clear_slot(s: slot_t);
begin
  slot[s].state := SLOT_FREE;
  undefine slot[s].entry;
  undefine slot[s].queue;
  undefine slot[s].data;
end;

procedure clear_read(s: slot_t);
begin
  read_flight[s].valid := false;
  undefine read_flight[s].queue;
  undefine read_flight[s].data;
end;

-- Victim record and queue ID leave the slice together; the ID waits in the pending FIFO.
procedure write_back(w: way_t);
begin
  assert line[w].value = accepted[line[w].queue] "victim line lost an update";
  assert !is_pending(line[w].queue) "second writeback of one queue";
  assert pending_count < PENDING_DEPTH "pending FIFO overflow";
  pending[pending_count] := line[w].queue;
  pending_count := pending_count + 1;
  pending_unsent := pending_unsent + 1;
  writeback[writeback_count].queue := line[w].queue;
  writeback[writeback_count].value := line[w].value;
  writeback_count := writeback_count + 1;
  latest[line[w].queue] := line[w].value;
  line[w].valid := false;
  undefine line[w].queue;
  undefine line[w].value;
end;

procedure release_held();
begin
  for e: entry_t do
    if entry[e].state = ENTRY_HELD & !is_pending(entry[e].queue) then
      entry[e].state := ENTRY_READY;
    end;
  end;
end;

-- Core reset clears the slice and the top's buffers; the slot table survives.
procedure core_reset_state();
begin
  for w: way_t do
    line[w].valid := false;
    undefine line[w].queue;
    undefine line[w].value;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine pending;
  pending_count := 0;
  pending_unsent := 0;
  flushing := false;
  undefine writeback;
  writeback_count := 0;
  undefine address;
  address_count := 0;
  acks := 0;

  -- stale only when the memory holds the read
  for s: slot_t do
    if slot[s].state = SLOT_ACCEPTED then
      slot[s].state := SLOT_STALE;
      undefine slot[s].entry;
      undefine slot[s].queue;
      undefine slot[s].data;
    elsif slot[s].state != SLOT_STALE then
      clear_slot(s);
    end;
  end;

  -- queues roll back to what the memory holds
  for q: queue_t do
    accepted[q] := memory[q];
    latest[q] := memory[q];
  end;
end;

startstate "power_up"
begin
  for w: way_t do
    line[w].valid := false;
    undefine line[w].queue;
    undefine line[w].value;
  end;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine pending;
  pending_count := 0;
  pending_unsent := 0;
  flushing := false;
  for s: slot_t do
    clear_slot(s);
    clear_read(s);
  end;
  undefine writeback;
  writeback_count := 0;
  undefine address;
  address_count := 0;
  acks := 0;
  for q: queue_t do
    memory[q] := 0;
    accepted[q] := 0;
    latest[q] := 0;
  end;
  closed := false;
end;

-- UPDATES

ruleset q: queue_t do
  rule "update"
    !closed & !flushing & accepted[q] < UPDATE_LIMIT
    & (line_of(q) | entry_of(q) | exists e: entry_t do entry[e].state = ENTRY_FREE end)
  ==>
  var allocated: boolean;
  begin
    if line_of(q) then
      for w: way_t do
        if line[w].valid & line[w].queue = q then
          assert line[w].value = accepted[q] "hit on a line that lost an update";
          line[w].value := line[w].value + 1;
        end;
      end;
    elsif entry_of(q) then
      for e: entry_t do
        if entry[e].state != ENTRY_FREE & entry[e].queue = q then
          entry[e].delta := entry[e].delta + 1;
        end;
      end;
    else
      allocated := false;
      for e: entry_t do
        if !allocated & entry[e].state = ENTRY_FREE then
          allocated := true;
          entry[e].queue := q;
          entry[e].delta := 1;
          if is_pending(q) then
            entry[e].state := ENTRY_HELD;
          else
            entry[e].state := ENTRY_READY;
          end;
        end;
      end;
    end;
    accepted[q] := accepted[q] + 1;
  end;
end;

-- REFETCH

-- Any free slot may be taken, which covers every allocator order.
ruleset e: entry_t; s: slot_t do
  rule "refetch request"
    entry[e].state = ENTRY_READY & slot[s].state = SLOT_FREE
  ==>
  begin
    assert !is_pending(entry[e].queue) "refetch while the writeback is pending";
    slot[s].state := SLOT_ISSUED;
    slot[s].entry := e;
    slot[s].queue := entry[e].queue;
    entry[e].state := ENTRY_SENT;
    entry[e].slot := s;
  end;
end;

ruleset s: slot_t do
  rule "read accept"
    slot[s].state = SLOT_ISSUED
  ==>
  begin
    assert !read_flight[s].valid "slot tag reused while its read is outstanding";
    assert memory[slot[s].queue] = latest[slot[s].queue] "refetch older than the last writeback";
    read_flight[s].valid := true;
    read_flight[s].queue := slot[s].queue;
    read_flight[s].data := memory[slot[s].queue];
    slot[s].state := SLOT_ACCEPTED;
  end;

  -- Returns come in any order.
  rule "read return"
    read_flight[s].valid
  ==>
  begin
    assert slot[s].state = SLOT_ACCEPTED | slot[s].state = SLOT_STALE "read return to a slot that expects none";
    if slot[s].state = SLOT_STALE then
      clear_slot(s);
    else
      assert slot[s].queue = read_flight[s].queue "read return of another queue";
      slot[s].state := SLOT_RETURNED;
      slot[s].data := read_flight[s].data;
    end;
    clear_read(s);
  end;
end;

-- FILL

-- A victim is an invalid way first, else any way, which covers every replacement order.
ruleset s: slot_t; w: way_t do
  rule "fill"
    slot[s].state = SLOT_RETURNED
    & (!line[w].valid | forall v: way_t do line[v].valid end)
    & (!line[w].valid | pending_count < PENDING_DEPTH)
  ==>
  var e: entry_t;
  var q: queue_t;
  begin
    e := slot[s].entry;
    q := slot[s].queue;
    assert entry[e].state = ENTRY_SENT & entry[e].slot = s & entry[e].queue = q "fill for an entry that expects none";
    assert slot[s].data + entry[e].delta = accepted[q] "fill lost an update";
    if line[w].valid then
      write_back(w);
    end;
    line[w].valid := true;
    line[w].queue := q;
    line[w].value := slot[s].data + entry[e].delta;
    clear_entry(e);
    clear_slot(s);
  end;
end;

-- WRITEBACK

rule "send address"
  pending_unsent > 0 & address_count < ADDRESS_DEPTH
==>
begin
  address[address_count] := pending[pending_count - pending_unsent];
  address_count := address_count + 1;
  pending_unsent := pending_unsent - 1;
end;

rule "write accept"
  writeback_count > 0 & address_count > 0
==>
var q: queue_t;
begin
  q := address[0];
  assert writeback[0].queue = q "write address out of step with its record";
  assert writeback[0].value > memory[q] "write older than the memory";
  memory[q] := writeback[0].value;
  for i: 0..PENDING_DEPTH-1 do
    if i + 1 < writeback_count then
      writeback[i] := writeback[i + 1];
    else
      undefine writeback[i];
    end;
  end;
  writeback_count := writeback_count - 1;
  for i: 0..ADDRESS_DEPTH-1 do
    if i + 1 < address_count then
      address[i] := address[i + 1];
    else
      undefine address[i];
    end;
  end;
  address_count := address_count - 1;
  assert acks < PENDING_DEPTH "acknowledgment overflow";
  acks := acks + 1;
end;

rule "acknowledgment"
  acks > 0
==>
begin
  assert pending_count > 0 "acknowledgment with no pending writeback";
  assert pending_unsent < pending_count "acknowledgment ahead of its address";
  for i: 0..PENDING_DEPTH-1 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  pending_count := pending_count - 1;
  acks := acks - 1;
  release_held();
end;

-- FLUSH

rule "flush start"
  !closed & !flushing
==>
begin
  flushing := true;
end;

ruleset w: way_t do
  rule "flush evict"
    flushing & line[w].valid & pending_count < PENDING_DEPTH
  ==>
  begin
    write_back(w);
  end;
end;

rule "flush done"
  flushing & drained() & (forall w: way_t do !line[w].valid end)
==>
begin
  flushing := false;
end;

-- RESETS

rule "core reset"
  !closed
==>
begin
  core_reset_state();
end;

rule "full reset"
  !closed & (FULL_RESET_WAITS = 0 | forall s: slot_t do !read_flight[s].valid end)
==>
begin
  core_reset_state();
  for s: slot_t do
    clear_slot(s);
  end;
end;

rule "inputs stop"
  !closed
==>
begin
  closed := true;
end;

-- Its open twin is reachable already, so this adds no state.
rule "inputs resume"
  closed & quiesced()
==>
begin
  closed := false;
end;

-- PROPERTIES

invariant "one owner per queue"
  forall q: queue_t do
    !(line_of(q) & entry_of(q))
    & (forall e: entry_t do forall f: entry_t do
        (e != f & entry[e].state != ENTRY_FREE & entry[f].state != ENTRY_FREE) -> entry[e].queue != entry[f].queue
       end end)
  end;

invariant "line holds every accepted update"
  forall w: way_t do line[w].valid -> line[w].value = accepted[line[w].queue] end;

invariant "entry delta plus last writeback gives every accepted update"
  forall e: entry_t do
    entry[e].state != ENTRY_FREE -> latest[entry[e].queue] + entry[e].delta = accepted[entry[e].queue]
  end;

invariant "record memory current once no owner and no writeback"
  forall q: queue_t do
    (!line_of(q) & !entry_of(q) & !is_pending(q)) -> memory[q] = accepted[q]
  end;

invariant "no read in flight while the writeback is pending"
  forall s: slot_t do
    (slot[s].state = SLOT_ISSUED | slot[s].state = SLOT_ACCEPTED | slot[s].state = SLOT_RETURNED)
    -> !is_pending(slot[s].queue)
  end;

liveness "quiesce once inputs stop"
  closed & quiesced();
