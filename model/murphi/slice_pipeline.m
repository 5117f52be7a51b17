const
  QUEUE_COUNT: 3;
  WAY_COUNT: 2;
  MISS_DEPTH: 2;
  PENDING_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  CREDIT_RESERVE: 1;
  UPDATE_LIMIT: 2;

  -- pipeline registers after L, oldest last
  STAGE_T: 0;
  STAGE_D: 1;
  STAGE_X: 2;
  STAGE_W: 3;

type
  queue_t: 0..QUEUE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..MISS_DEPTH-1;
  count_t: 0..UPDATE_LIMIT;
  pending_count_t: 0..PENDING_DEPTH;
  response_count_t: 0..RESPONSE_DEPTH;
  stage_t: STAGE_T..STAGE_W;

  line_t: record
    queue: queue_t;
    value: count_t;
  end;

  op_kind_t: enum { OP_NONE, OP_UPDATE, OP_FILL };

  op_t: record
    kind: op_kind_t;
    credit: boolean;
    queue: queue_t;
    hit: boolean;
    way: way_t;
    entry: entry_t;
    victim_valid: boolean;
    data: line_t;              -- line read at T, bypassed at D
    result: line_t;            -- line written at W
    victim: queue_t;           -- read at X, named by the tag at L
    grants: count_t;           -- response carried to W
    seq: count_t;              -- ghost: updates of the queue issued before this one
    victim_seq: count_t;       -- ghost: updates of the victim's queue issued before the fill
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_HELD, ENTRY_READY, ENTRY_LOADED, ENTRY_FILLING };

  entry_record_t: record
    state: entry_state_t;
    queue: queue_t;
    delta: count_t;
    grants: count_t;
    data: count_t;
  end;

  pending_record_t: record
    queue: queue_t;
    value: count_t;
    written: boolean;
  end;

  response_t: record
    queue: queue_t;
    grants: count_t;
    value: count_t;
  end;

  head_t: record
    valid: boolean;
    queue: queue_t;
  end;

var
  -- INPUT QUEUE HEADS
  credit_head: head_t;
  enqueue_head: head_t;

  -- PIPELINE REGISTERS
  pipe: array [stage_t] of op_t;
  last_write_valid: boolean;
  last_write_way: way_t;
  last_write: line_t;

  -- TAG, VALID, STATE
  valid: array [way_t] of boolean;
  tag: array [way_t] of queue_t;
  state_ram: array [way_t] of line_t;

  -- MISS QUEUE, PENDING FIFO
  entry: array [entry_t] of entry_record_t;
  pending: array [0..PENDING_DEPTH-1] of pending_record_t;
  pending_count: pending_count_t;

  -- EGRESS
  hit_queue: array [0..RESPONSE_DEPTH-1] of response_t;
  hit_count: response_count_t;
  fill_queue: array [0..RESPONSE_DEPTH-1] of response_t;
  fill_count: response_count_t;

  -- RECORD MEMORY
  memory: array [queue_t] of count_t;

  -- GHOSTS
  issued: array [queue_t] of count_t;
  credit_history: array [queue_t] of array [0..UPDATE_LIMIT-1] of boolean;
  answered: array [queue_t] of count_t;
  last_answer: array [queue_t] of count_t;
  latest: array [queue_t] of count_t;
  closed: boolean;

-- HELPERS

function is_pending(q: queue_t): boolean;
begin
  for i: 0..PENDING_DEPTH-1 do
    if i < pending_count & pending[i].queue = q then
      return true;
    end;
  end;
  return false;
end;

function credits_before(q: queue_t; count: count_t): count_t;
var total: count_t;
begin
  total := 0;
  for k: 0..UPDATE_LIMIT-1 do
    if k < count & credit_history[q][k] then
      total := total + 1;
    end;
  end;
  return total;
end;

function free_entries(): 0..MISS_DEPTH;
var total: 0..MISS_DEPTH;
begin
  total := 0;
  for e: entry_t do
    if entry[e].state = ENTRY_FREE then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Updates between L and X, which may each need an entry at X.
function updates_in_flight(): 0..3;
var total: 0..3;
begin
  total := 0;
  for s: stage_t do
    if s != STAGE_W & pipe[s].kind = OP_UPDATE then
      total := total + 1;
    end;
  end;
  return total;
end;

function victims_in_flight(): 0..3;
var total: 0..3;
begin
  total := 0;
  for s: stage_t do
    if s != STAGE_W & pipe[s].kind = OP_FILL & pipe[s].victim_valid then
      total := total + 1;
    end;
  end;
  return total;
end;

function credits_to_answer(): 0..4;
var total: 0..4;
begin
  total := 0;
  for s: stage_t do
    if pipe[s].kind = OP_UPDATE & pipe[s].credit then
      total := total + 1;
    end;
  end;
  return total;
end;

function fills_to_answer(): 0..4;
var total: 0..4;
begin
  total := 0;
  for s: stage_t do
    if pipe[s].kind = OP_FILL then
      total := total + 1;
    end;
  end;
  return total;
end;

function writes_line(s: stage_t; w: way_t): boolean;
begin
  return (pipe[s].kind = OP_FILL | (pipe[s].kind = OP_UPDATE & pipe[s].hit)) & pipe[s].way = w;
end;

function quiesced(): boolean;
begin
  return !credit_head.valid
    & !enqueue_head.valid
    & (forall s: stage_t do pipe[s].kind = OP_NONE end)
    & (forall e: entry_t do entry[e].state = ENTRY_FREE end)
    & pending_count = 0
    & hit_count = 0
    & fill_count = 0;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

procedure push_fill_response(r: response_t);
begin
  assert fill_count < RESPONSE_DEPTH "fill response queue overflow";
  fill_queue[fill_count] := r;
  fill_count := fill_count + 1;
end;

-- A hit response takes in every waiting fill response of its own queue, so it never overtakes one.
procedure push_hit_response(r: response_t);
var merged: response_t;
var kept: 0..RESPONSE_DEPTH;
begin
  merged := r;
  kept := 0;
  for i: 0..RESPONSE_DEPTH-1 do
    if i < fill_count then
      if fill_queue[i].queue = r.queue then
        merged.grants := merged.grants + fill_queue[i].grants;
      else
        fill_queue[kept] := fill_queue[i];
        kept := kept + 1;
      end;
    end;
  end;
  for i: 0..RESPONSE_DEPTH-1 do
    if i >= kept then
      undefine fill_queue[i];
    end;
  end;
  fill_count := kept;
  assert hit_count < RESPONSE_DEPTH "hit response queue overflow";
  hit_queue[hit_count] := merged;
  hit_count := hit_count + 1;
end;

-- CLOCK

procedure clock(new_op: op_t);
var x_op: op_t;
var d_op: op_t;
var t_op: op_t;
var line_in: line_t;
var response: response_t;
var found: boolean;
var held: boolean;
var write_valid: boolean;
var write_way: way_t;
var write_line: line_t;
begin
  x_op := pipe[STAGE_X];
  d_op := pipe[STAGE_D];
  t_op := pipe[STAGE_T];
  undefine response;
  undefine write_way;
  undefine write_line;

  -- A held miss is checked again every cycle, since it may have been held for a victim in W
  -- whose writeback was acknowledged before the miss reached X.
  for e: entry_t do
    if entry[e].state = ENTRY_HELD
      & !is_pending(entry[e].queue)
      & !(pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].victim_valid & pipe[STAGE_W].victim = entry[e].queue)
      & !(pipe[STAGE_X].kind = OP_FILL & pipe[STAGE_X].victim_valid & pipe[STAGE_X].victim = entry[e].queue)
    then
      entry[e].state := ENTRY_READY;
    end;
  end;

  -- W stage
  write_valid := false;
  if pipe[STAGE_W].kind = OP_FILL | (pipe[STAGE_W].kind = OP_UPDATE & pipe[STAGE_W].hit) then
    write_valid := true;
    write_way := pipe[STAGE_W].way;
    write_line := pipe[STAGE_W].result;
  end;
  if pipe[STAGE_W].kind = OP_UPDATE & pipe[STAGE_W].hit & pipe[STAGE_W].credit then
    response.queue := pipe[STAGE_W].queue;
    response.grants := 1;
    response.value := pipe[STAGE_W].result.value;
    push_hit_response(response);
  end;
  if pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].grants > 0 then
    response.queue := pipe[STAGE_W].queue;
    response.grants := pipe[STAGE_W].grants;
    response.value := pipe[STAGE_W].result.value;
    push_fill_response(response);
  end;

  -- X stage, with the line forwarded from the previous X
  if x_op.kind = OP_FILL & x_op.victim_valid | x_op.kind = OP_UPDATE & x_op.hit then
    if writes_line(STAGE_W, x_op.way) then
      line_in := pipe[STAGE_W].result;
    else
      assert !isundefined(x_op.data.queue) "line read before it was ever written";
      line_in := x_op.data;
    end;
  end;

  if x_op.kind = OP_UPDATE & x_op.hit then
    assert line_in.queue = x_op.queue "hit on a line of another queue";
    assert line_in.value = x_op.seq "update lost or reordered";
    x_op.result.queue := x_op.queue;
    x_op.result.value := line_in.value + 1;
    undefine x_op.data;
  end;

  if x_op.kind = OP_UPDATE & !x_op.hit then
    found := false;
    for e: entry_t do
      if !found & entry[e].state != ENTRY_FREE & entry[e].queue = x_op.queue then
        found := true;
        entry[e].delta := entry[e].delta + 1;
        if x_op.credit then
          entry[e].grants := entry[e].grants + 1;
        end;
      end;
    end;
    if !found then
      held := is_pending(x_op.queue)
        | (pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].victim_valid & pipe[STAGE_W].victim = x_op.queue);
      for e: entry_t do
        if !found & entry[e].state = ENTRY_FREE then
          found := true;
          entry[e].queue := x_op.queue;
          entry[e].delta := 1;
          entry[e].grants := (x_op.credit ? 1 : 0);
          entry[e].state := (held ? ENTRY_HELD : ENTRY_READY);
        end;
      end;
      assert found "miss with no free entry";
    end;
  end;

  if x_op.kind = OP_FILL then
    if x_op.victim_valid then
      assert line_in.queue = x_op.victim "victim line is not the one the tag named";
      assert line_in.value = x_op.victim_seq "victim lost an update";
      assert !is_pending(line_in.queue) "second writeback of one queue";
      assert pending_count < PENDING_DEPTH "pending FIFO overflow";
      pending[pending_count].queue := line_in.queue;
      pending[pending_count].value := line_in.value;
      pending[pending_count].written := false;
      pending_count := pending_count + 1;
      latest[line_in.queue] := line_in.value;
    end;
    assert entry[x_op.entry].state = ENTRY_FILLING & entry[x_op.entry].queue = x_op.queue "fill of an entry that expects none";
    x_op.result.queue := x_op.queue;
    x_op.result.value := entry[x_op.entry].data + entry[x_op.entry].delta;
    assert x_op.result.value = x_op.seq "fill lost an update";
    x_op.grants := entry[x_op.entry].grants;
    clear_entry(x_op.entry);
    undefine x_op.data;
  end;

  -- D stage, with the line in W and the write the read could not see
  if d_op.kind = OP_FILL & d_op.victim_valid | d_op.kind = OP_UPDATE & d_op.hit then
    if writes_line(STAGE_W, d_op.way) then
      d_op.data := pipe[STAGE_W].result;
    elsif last_write_valid & last_write_way = d_op.way then
      d_op.data := last_write;
    end;
  end;

  -- T stage, tag compare and state read address
  if t_op.kind = OP_UPDATE then
    t_op.hit := false;
    for w: way_t do
      if valid[w] & tag[w] = t_op.queue then
        t_op.hit := true;
        t_op.way := w;
      end;
    end;
  end;
  if t_op.kind = OP_FILL & t_op.victim_valid | t_op.kind = OP_UPDATE & t_op.hit then
    if !isundefined(state_ram[t_op.way].queue) then
      t_op.data := state_ram[t_op.way];
    end;
  end;

  -- state write lands at the end of W
  if write_valid then
    state_ram[write_way] := write_line;
    last_write_valid := true;
    last_write_way := write_way;
    last_write := write_line;
  else
    last_write_valid := false;
    undefine last_write_way;
    undefine last_write;
  end;

  pipe[STAGE_W] := x_op;
  pipe[STAGE_D] := t_op;
  pipe[STAGE_X] := d_op;
  pipe[STAGE_T] := new_op;
end;

-- Update issue: a free entry for each update between L and X, and room for each response.
function update_allowed(credit: boolean): boolean;
begin
  return free_entries() >= updates_in_flight() + 1 + (credit ? 0 : CREDIT_RESERVE)
    & (!credit | hit_count + credits_to_answer() < RESPONSE_DEPTH);
end;

procedure issue_update(credit: boolean; q: queue_t);
var op: op_t;
begin
  clear_op(op);
  op.kind := OP_UPDATE;
  op.credit := credit;
  op.queue := q;
  op.seq := issued[q];
  credit_history[q][issued[q]] := credit;
  issued[q] := issued[q] + 1;
  clock(op);
end;

startstate "power_up"
begin
  undefine credit_head;
  credit_head.valid := false;
  undefine enqueue_head;
  enqueue_head.valid := false;
  for s: stage_t do
    clear_op(pipe[s]);
  end;
  last_write_valid := false;
  undefine last_write_way;
  undefine last_write;
  for w: way_t do
    valid[w] := false;
  end;
  undefine tag;
  undefine state_ram;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine pending;
  pending_count := 0;
  undefine hit_queue;
  hit_count := 0;
  undefine fill_queue;
  fill_count := 0;
  for q: queue_t do
    memory[q] := 0;
    issued[q] := 0;
    answered[q] := 0;
    last_answer[q] := 0;
    latest[q] := 0;
  end;
  undefine credit_history;
  closed := false;
end;

rule "cycle idle"
  true
==>
var op: op_t;
begin
  clear_op(op);
  clock(op);
end;

rule "cycle credit"
  credit_head.valid & update_allowed(true)
==>
begin
  issue_update(true, credit_head.queue);
  undefine credit_head;
  credit_head.valid := false;
end;

rule "cycle enqueue"
  enqueue_head.valid & update_allowed(false)
==>
begin
  issue_update(false, enqueue_head.queue);
  undefine enqueue_head;
  enqueue_head.valid := false;
end;

-- A fill writes its tag at L; the victim is an invalid way first, else any way.
ruleset e: entry_t; w: way_t do
  rule "cycle fill"
    entry[e].state = ENTRY_LOADED
    & (!valid[w] | forall v: way_t do valid[v] end)
    & (!valid[w] | pending_count + victims_in_flight() < PENDING_DEPTH)
    & fill_count + fills_to_answer() < RESPONSE_DEPTH
  ==>
  var op: op_t;
  begin
    clear_op(op);
    op.kind := OP_FILL;
    op.queue := entry[e].queue;
    op.entry := e;
    op.way := w;
    op.victim_valid := valid[w];
    op.seq := issued[entry[e].queue];
    if valid[w] then
      op.victim := tag[w];
      op.victim_seq := issued[tag[w]];
    end;
    entry[e].state := ENTRY_FILLING;
    clock(op);

    -- written after this cycle's T compare, which sees the tag read a cycle earlier
    tag[w] := op.queue;
    valid[w] := true;
  end;
end;

-- INPUTS

ruleset q: queue_t do
  rule "credit arrives"
    !closed & !credit_head.valid
    & issued[q] + (enqueue_head.valid & enqueue_head.queue = q ? 1 : 0) < UPDATE_LIMIT
  ==>
  begin
    credit_head.valid := true;
    credit_head.queue := q;
  end;

  rule "enqueue arrives"
    !closed & !enqueue_head.valid
    & issued[q] + (credit_head.valid & credit_head.queue = q ? 1 : 0) < UPDATE_LIMIT
  ==>
  begin
    enqueue_head.valid := true;
    enqueue_head.queue := q;
  end;
end;

rule "inputs stop"
  !closed
==>
begin
  closed := true;
end;

-- Its open twin is reachable already, so this adds no state. With inputs stopped, a state whose
-- every move returns to itself and is not quiesced is reported as a deadlock.
rule "inputs resume"
  closed & quiesced()
==>
begin
  closed := false;
end;

-- RECORD MEMORY

ruleset e: entry_t do
  rule "refetch returns"
    entry[e].state = ENTRY_READY
  ==>
  begin
    assert !is_pending(entry[e].queue) "refetch while the writeback is pending";
    assert memory[entry[e].queue] = latest[entry[e].queue] "refetch older than the last writeback";
    entry[e].data := memory[entry[e].queue];
    entry[e].state := ENTRY_LOADED;
  end;
end;

rule "write accept"
  exists i: 0..PENDING_DEPTH-1 do i < pending_count & !pending[i].written end
==>
var done: boolean;
begin
  done := false;
  for i: 0..PENDING_DEPTH-1 do
    if !done & i < pending_count & !pending[i].written then
      done := true;
      assert pending[i].value > memory[pending[i].queue] "write older than the memory";
      memory[pending[i].queue] := pending[i].value;
      pending[i].written := true;
    end;
  end;
end;

rule "acknowledgment"
  pending_count > 0 & pending[0].written
==>
begin
  for i: 0..PENDING_DEPTH-1 do
    if i + 1 < pending_count then
      pending[i] := pending[i + 1];
    else
      undefine pending[i];
    end;
  end;
  pending_count := pending_count - 1;
end;

-- EGRESS

-- Hit responses leave ahead of fill responses.
rule "response leaves"
  hit_count > 0 | fill_count > 0
==>
var r: response_t;
begin
  if hit_count > 0 then
    r := hit_queue[0];
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < hit_count then
        hit_queue[i] := hit_queue[i + 1];
      else
        undefine hit_queue[i];
      end;
    end;
    hit_count := hit_count - 1;
  else
    r := fill_queue[0];
    for i: 0..RESPONSE_DEPTH-1 do
      if i + 1 < fill_count then
        fill_queue[i] := fill_queue[i + 1];
      else
        undefine fill_queue[i];
      end;
    end;
    fill_count := fill_count - 1;
  end;
  assert r.value > last_answer[r.queue] "responses of one queue out of update order";
  assert answered[r.queue] + r.grants = credits_before(r.queue, r.value) "response grant count wrong";
  answered[r.queue] := answered[r.queue] + r.grants;
  last_answer[r.queue] := r.value;
end;

-- PROPERTIES

invariant "one owner per queue"
  forall q: queue_t do
    (forall v: way_t do forall w: way_t do
      (v != w & valid[v] & valid[w]) -> !(tag[v] = q & tag[w] = q)
     end end)
    & (forall e: entry_t do forall f: entry_t do
      (e != f & entry[e].state != ENTRY_FREE & entry[f].state != ENTRY_FREE) -> !(entry[e].queue = q & entry[f].queue = q)
     end end)
    & ((exists w: way_t do valid[w] & tag[w] = q end) & (exists e: entry_t do entry[e].state != ENTRY_FREE & entry[e].queue = q end)
       -> exists s: stage_t do s != STAGE_W & pipe[s].kind = OP_FILL & pipe[s].queue = q end)
  end;

invariant "no refetch while the writeback is pending"
  forall e: entry_t do
    (entry[e].state = ENTRY_READY | entry[e].state = ENTRY_LOADED | entry[e].state = ENTRY_FILLING)
    -> !is_pending(entry[e].queue)
  end;

invariant "every credit answered once quiesced"
  quiesced() -> forall q: queue_t do answered[q] = credits_before(q, issued[q]) end;

invariant "record memory current once quiesced"
  quiesced() -> forall q: queue_t do
    (exists w: way_t do valid[w] & tag[w] = q end) | memory[q] = issued[q]
  end;

-- SCENARIOS

cover "victim has an update in flight at the fill"
  exists f: stage_t do exists u: stage_t do
    u > f & f != STAGE_W & pipe[f].kind = OP_FILL & pipe[f].victim_valid
    & pipe[u].kind = OP_UPDATE & pipe[u].hit & pipe[u].queue = pipe[f].victim
  end end;

cover "victim miss at D with its fill in X"
  pipe[STAGE_D].kind = OP_UPDATE & !pipe[STAGE_D].hit
  & pipe[STAGE_X].kind = OP_FILL & pipe[STAGE_X].victim_valid & pipe[STAGE_X].victim = pipe[STAGE_D].queue;

cover "victim miss at D with its fill in W"
  pipe[STAGE_D].kind = OP_UPDATE & !pipe[STAGE_D].hit
  & pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].victim_valid & pipe[STAGE_W].victim = pipe[STAGE_D].queue;

cover "victim miss at X with its fill in W"
  pipe[STAGE_X].kind = OP_UPDATE & !pipe[STAGE_X].hit
  & pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].victim_valid & pipe[STAGE_W].victim = pipe[STAGE_X].queue;

cover "victim miss at X after its fill left"
  pipe[STAGE_X].kind = OP_UPDATE & !pipe[STAGE_X].hit & is_pending(pipe[STAGE_X].queue)
  & !(pipe[STAGE_W].kind = OP_FILL & pipe[STAGE_W].victim_valid & pipe[STAGE_W].victim = pipe[STAGE_X].queue);

cover "victim was installed by a fill still in flight"
  exists f: stage_t do exists g: stage_t do
    g > f & pipe[f].kind = OP_FILL & pipe[f].victim_valid
    & pipe[g].kind = OP_FILL & pipe[g].queue = pipe[f].victim
  end end;

cover "miss merges into an entry whose fill is in flight"
  pipe[STAGE_X].kind = OP_UPDATE & !pipe[STAGE_X].hit
  & exists s: stage_t do s < STAGE_X & pipe[s].kind = OP_FILL & pipe[s].queue = pipe[STAGE_X].queue end;

cover "hit response took in a fill response"
  exists i: 0..RESPONSE_DEPTH-1 do i < hit_count & hit_queue[i].grants > 1 end;
