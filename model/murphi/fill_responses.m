const
  QUEUE_COUNT: 2;
  WAY_COUNT: 1;
  MISS_DEPTH: 2;
  STORE_DEPTH: 2;
  HIT_ROOM: 2;
  CREDIT_RESERVE: 1;
  GRANT_LIMIT: 3;                -- grants to queue 0; queue 1 takes one fewer

  -- slice 1 stands for every other slice, with one queue of its own
  SLICE_COUNT: 2;
  OTHER_SLICE: 1;
  OTHER_QUEUE: QUEUE_COUNT;
  OTHER_LIMIT: 2;

  -- pipeline registers after L
  STAGE_T: 0;
  STAGE_D: 1;
  STAGE_X: 2;

type
  queue_t: 0..QUEUE_COUNT-1;
  any_queue_t: 0..QUEUE_COUNT;
  slice_t: 0..SLICE_COUNT-1;
  way_t: 0..WAY_COUNT-1;
  entry_t: 0..MISS_DEPTH-1;
  stage_t: STAGE_T..STAGE_X;
  grant_t: 0..GRANT_LIMIT;
  tally_t: 0..2*GRANT_LIMIT;     -- wide enough to show a grant counted twice
  store_count_t: 0..STORE_DEPTH;
  hit_count_t: 0..HIT_ROOM;

  op_kind_t: enum { OP_NONE, OP_CREDIT, OP_FILL };

  op_t: record
    kind: op_kind_t;
    queue: queue_t;
    hit: boolean;
    way: way_t;
    entry: entry_t;
    victim_valid: boolean;
    victim: queue_t;
    seq: grant_t;                -- ghost: grants of the queue issued before this op
    victim_seq: grant_t;         -- ghost: grants of the victim issued before the fill
  end;

  response_kind_t: enum { HIT_RESPONSE, FILL_RESPONSE };

  response_t: record
    valid: boolean;
    kind: response_kind_t;
    queue: any_queue_t;
    grants: tally_t;
    version: grant_t;            -- grants applied to the state that it reports
  end;

  waiting_t: record
    queue: queue_t;
    grants: tally_t;
    version: grant_t;
  end;

  hit_entry_t: record
    queue: any_queue_t;
    grants: tally_t;
    version: grant_t;
  end;

  entry_state_t: enum { ENTRY_FREE, ENTRY_WAITING, ENTRY_LOADED, ENTRY_FILLING };

  entry_record_t: record
    state: entry_state_t;
    queue: queue_t;
    grants: grant_t;
    fetched: grant_t;
  end;

  line_t: record
    queue: queue_t;
    version: grant_t;
  end;

  head_t: record
    valid: boolean;
    queue: queue_t;
  end;

var
  -- SLICE 0
  credit_head: head_t;
  pipe: array [stage_t] of op_t;
  valid: array [way_t] of boolean;
  tag: array [way_t] of queue_t;
  line: array [way_t] of line_t;
  entry: array [entry_t] of entry_record_t;
  store: array [0..STORE_DEPTH-1] of waiting_t;
  store_count: store_count_t;
  no_hit: boolean;               -- rsp_no_hit from the credit op in W

  -- SLICE 1
  other_pending: grant_t;        -- grants sent to it and not yet looked up, each holding hit room
  other_missed: grant_t;         -- grants that missed and wait for their fill response

  -- BOTH SLICES
  lane: array [slice_t] of response_t;     -- response register in W
  fill_credit: array [slice_t] of boolean;

  -- TOP
  credit_return: array [slice_t] of boolean;   -- rsp_fill_credit pulse
  fill_register: array [slice_t] of response_t;
  fill_turn: slice_t;
  hit_queue: array [0..HIT_ROOM-1] of hit_entry_t;
  hit_count: hit_count_t;
  output: response_t;            -- output register, rsp_valid and rsp_data
  room_used: hit_count_t;

  -- RECORD MEMORY
  memory: array [queue_t] of grant_t;

  -- GHOSTS
  accepted: array [any_queue_t] of grant_t;
  issued: array [queue_t] of grant_t;
  other_formed: grant_t;
  answered: array [any_queue_t] of tally_t;
  last_version: array [any_queue_t] of grant_t;
  closed: boolean;

-- HELPERS

function store_index(q: queue_t): store_count_t;
begin
  for i: 0..STORE_DEPTH-1 do
    if i < store_count & store[i].queue = q then
      return i;
    end;
  end;
  return STORE_DEPTH;
end;

procedure store_remove(index: store_count_t);
begin
  for i: 0..STORE_DEPTH-1 do
    if i >= index & i + 1 < store_count then
      store[i] := store[i + 1];
    end;
  end;
  undefine store[store_count - 1];
  store_count := store_count - 1;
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

function credits_in_flight(): 0..3;
var total: 0..3;
begin
  total := 0;
  for s: stage_t do
    if pipe[s].kind = OP_CREDIT then
      total := total + 1;
    end;
  end;
  return total;
end;

function fills_in_flight(): 0..3;
var total: 0..3;
begin
  total := 0;
  for s: stage_t do
    if pipe[s].kind = OP_FILL then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Grants of one queue held anywhere between the port and the output register, not yet answered.
function grants_held(q: any_queue_t): tally_t;
var total: tally_t;
begin
  total := 0;
  if q = OTHER_QUEUE then
    total := other_pending + other_missed;
  end;
  if credit_head.valid & credit_head.queue = q then
    total := total + 1;
  end;
  for s: stage_t do
    if pipe[s].kind = OP_CREDIT & pipe[s].queue = q then
      total := total + 1;
    end;
  end;
  for e: entry_t do
    if entry[e].state != ENTRY_FREE & entry[e].queue = q then
      total := total + entry[e].grants;
    end;
  end;
  for i: 0..STORE_DEPTH-1 do
    if i < store_count & store[i].queue = q then
      total := total + store[i].grants;
    end;
  end;
  for p: slice_t do
    if lane[p].valid & lane[p].queue = q then
      total := total + lane[p].grants;
    end;
    if fill_register[p].valid & fill_register[p].queue = q then
      total := total + fill_register[p].grants;
    end;
  end;
  for i: 0..HIT_ROOM-1 do
    if i < hit_count & hit_queue[i].queue = q then
      total := total + hit_queue[i].grants;
    end;
  end;
  if output.valid & output.queue = q then
    total := total + output.grants;
  end;
  return total;
end;

function hits_held(): 0..HIT_ROOM+GRANT_LIMIT+8;
var total: 0..HIT_ROOM+GRANT_LIMIT+8;
begin
  total := hit_count + credits_in_flight() + other_pending;
  if credit_head.valid then
    total := total + 1;
  end;
  if no_hit then
    total := total + 1;
  end;
  for p: slice_t do
    if lane[p].valid & lane[p].kind = HIT_RESPONSE then
      total := total + 1;
    end;
  end;
  if output.valid & output.kind = HIT_RESPONSE then
    total := total + 1;
  end;
  return total;
end;

function quiesced(): boolean;
begin
  return !credit_head.valid
    & (forall s: stage_t do pipe[s].kind = OP_NONE end)
    & !no_hit
    & (forall e: entry_t do entry[e].state = ENTRY_FREE end)
    & store_count = 0
    & other_pending = 0
    & other_missed = 0
    & (forall p: slice_t do !lane[p].valid & !fill_register[p].valid end)
    & hit_count = 0
    & !output.valid
    & room_used = 0;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := OP_NONE;
end;

procedure clear_response(var r: response_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := ENTRY_FREE;
end;

-- The scheduler checks each response as it is taken at the port.
procedure take_response(r: response_t);
begin
  assert r.version > last_version[r.queue] "older state after a newer one";
  assert answered[r.queue] + r.grants <= r.version "grant answered twice";
  assert answered[r.queue] + r.grants >= r.version "grant lost";
  answered[r.queue] := answered[r.queue] + r.grants;
  last_version[r.queue] := r.version;
end;

procedure empty_fill_register(p: slice_t);
begin
  output := fill_register[p];
  clear_response(fill_register[p]);
  credit_return[p] := true;
  fill_turn := (p + 1) % SLICE_COUNT;
end;

-- TOP CYCLE

procedure top_clock(ready: boolean);
begin
  for p: slice_t do
    credit_return[p] := false;
  end;

  -- PORT
  if output.valid & ready then
    take_response(output);
    if output.kind = HIT_RESPONSE then
      room_used := room_used - 1;
    end;
    clear_response(output);
  end;

  -- OUTPUT REGISTER
  if !output.valid then
    if hit_count > 0 then
      output.valid := true;
      output.kind := HIT_RESPONSE;
      output.queue := hit_queue[0].queue;
      output.grants := hit_queue[0].grants;
      output.version := hit_queue[0].version;
      for i: 0..HIT_ROOM-1 do
        if i + 1 < hit_count then
          hit_queue[i] := hit_queue[i + 1];
        end;
      end;
      undefine hit_queue[hit_count - 1];
      hit_count := hit_count - 1;
    elsif fill_register[fill_turn].valid then
      empty_fill_register(fill_turn);
    elsif fill_register[(fill_turn + 1) % SLICE_COUNT].valid then
      empty_fill_register((fill_turn + 1) % SLICE_COUNT);
    end;
  end;

  -- LANES INTO THE TOP
  -- A hit takes over its slice's fill register as it stands after this edge, so a fill response
  -- that moves to the output register on this edge is not taken over and leaves first.
  if no_hit then
    room_used := room_used - 1;
  end;
  for p: slice_t do
    if lane[p].valid & lane[p].kind = HIT_RESPONSE then
      assert hit_count < HIT_ROOM "hit response queue overflow";
      hit_queue[hit_count].queue := lane[p].queue;
      hit_queue[hit_count].grants := lane[p].grants;
      hit_queue[hit_count].version := lane[p].version;
      if fill_register[p].valid & fill_register[p].queue = lane[p].queue then
        hit_queue[hit_count].grants := lane[p].grants + fill_register[p].grants;
        clear_response(fill_register[p]);
        credit_return[p] := true;
      end;
      hit_count := hit_count + 1;
    end;
    if lane[p].valid & lane[p].kind = FILL_RESPONSE then
      assert !fill_register[p].valid "fill register overwritten";
      fill_register[p] := lane[p];
    end;
    clear_response(lane[p]);
  end;
end;

-- SLICE 0 CYCLE

procedure slice_clock(new_op: op_t; credit_back: boolean);
var x_op: op_t;
var d_op: op_t;
var t_op: op_t;
var sent: response_t;
var found: boolean;
var index: store_count_t;
begin
  x_op := pipe[STAGE_X];
  d_op := pipe[STAGE_D];
  t_op := pipe[STAGE_T];

  -- X STAGE
  -- The response register takes the hit, else the oldest waiting fill response while the slice
  -- holds its fill credit. Both choices are made from the store as it stood before this edge.
  clear_response(sent);
  no_hit := false;
  if x_op.kind = OP_CREDIT & x_op.hit then
    assert line[x_op.way].queue = x_op.queue "hit on a line of another queue";
    assert line[x_op.way].version = x_op.seq "grant applied out of order";
    line[x_op.way].version := line[x_op.way].version + 1;
    sent.valid := true;
    sent.kind := HIT_RESPONSE;
    sent.queue := x_op.queue;
    sent.grants := 1;
    sent.version := line[x_op.way].version;
    index := store_index(x_op.queue);
    if index < STORE_DEPTH then
      sent.grants := sent.grants + store[index].grants;
      store_remove(index);
    end;
  elsif fill_credit[0] & store_count > 0 then
    sent.valid := true;
    sent.kind := FILL_RESPONSE;
    sent.queue := store[0].queue;
    sent.grants := store[0].grants;
    sent.version := store[0].version;
    store_remove(0);
    fill_credit[0] := false;
  end;

  if x_op.kind = OP_CREDIT & !x_op.hit then
    no_hit := true;
    found := false;
    for e: entry_t do
      if !found & entry[e].state != ENTRY_FREE & entry[e].queue = x_op.queue then
        found := true;
        entry[e].grants := entry[e].grants + 1;
      end;
    end;
    for e: entry_t do
      if !found & entry[e].state = ENTRY_FREE then
        found := true;
        entry[e].state := ENTRY_WAITING;
        entry[e].queue := x_op.queue;
        entry[e].grants := 1;
      end;
    end;
    assert found "miss with no free entry";
  end;

  -- A fill whose queue's waiting response leaves for W on this edge writes a new entry, since the
  -- entry that it would add to is freed on the same edge.
  if x_op.kind = OP_FILL then
    assert entry[x_op.entry].state = ENTRY_FILLING & entry[x_op.entry].queue = x_op.queue "fill of an entry that expects none";
    if x_op.victim_valid then
      assert line[x_op.way].queue = x_op.victim "victim line is not the one the tag named";
      assert line[x_op.way].version = x_op.victim_seq "victim lost a grant";
      memory[x_op.victim] := line[x_op.way].version;
    end;
    line[x_op.way].queue := x_op.queue;
    line[x_op.way].version := entry[x_op.entry].fetched + entry[x_op.entry].grants;
    assert line[x_op.way].version = x_op.seq "fill lost a grant";
    if entry[x_op.entry].grants > 0 then
      index := store_index(x_op.queue);
      if index < STORE_DEPTH then
        store[index].grants := store[index].grants + entry[x_op.entry].grants;
        store[index].version := line[x_op.way].version;
      else
        assert store_count < STORE_DEPTH "fill response store overflow";
        store[store_count].queue := x_op.queue;
        store[store_count].grants := entry[x_op.entry].grants;
        store[store_count].version := line[x_op.way].version;
        store_count := store_count + 1;
      end;
    end;
    clear_entry(x_op.entry);
  end;

  -- T STAGE
  if t_op.kind = OP_CREDIT then
    t_op.hit := false;
    for w: way_t do
      if valid[w] & tag[w] = t_op.queue then
        t_op.hit := true;
        t_op.way := w;
      end;
    end;
  end;

  if credit_back then
    assert !fill_credit[0] "second fill credit";
    fill_credit[0] := true;
  end;

  lane[0] := sent;
  pipe[STAGE_X] := d_op;
  pipe[STAGE_D] := t_op;
  pipe[STAGE_T] := new_op;
end;

-- One clock edge for the top and both slices. A slice takes rsp_fill_credit into its own register,
-- so a returned credit can be used one cycle after the pulse.
procedure clock(new_op: op_t; ready: boolean);
var credit_back: array [slice_t] of boolean;
begin
  credit_back := credit_return;
  top_clock(ready);
  slice_clock(new_op, credit_back[0]);
  if credit_back[OTHER_SLICE] then
    assert !fill_credit[OTHER_SLICE] "second fill credit";
    fill_credit[OTHER_SLICE] := true;
  end;
end;

function credit_allowed(): boolean;
begin
  return credit_head.valid & free_entries() >= credits_in_flight() + 1;
end;

-- A fill writes its tag at L; the victim is an invalid way first, else any way.
function fill_allowed(e: entry_t; w: way_t): boolean;
begin
  return entry[e].state = ENTRY_LOADED
    & (!valid[w] | forall v: way_t do valid[v] end)
    & store_count + fills_in_flight() < STORE_DEPTH;
end;

startstate "power_up"
begin
  undefine credit_head;
  credit_head.valid := false;
  for s: stage_t do
    clear_op(pipe[s]);
  end;
  for w: way_t do
    valid[w] := false;
  end;
  undefine tag;
  undefine line;
  for e: entry_t do
    clear_entry(e);
  end;
  undefine store;
  store_count := 0;
  no_hit := false;
  other_pending := 0;
  other_missed := 0;
  for p: slice_t do
    clear_response(lane[p]);
    fill_credit[p] := true;
    credit_return[p] := false;
    clear_response(fill_register[p]);
  end;
  fill_turn := 0;
  undefine hit_queue;
  hit_count := 0;
  clear_response(output);
  room_used := 0;
  for q: queue_t do
    memory[q] := 0;
    issued[q] := 0;
  end;
  for q: any_queue_t do
    accepted[q] := 0;
    answered[q] := 0;
    last_version[q] := 0;
  end;
  other_formed := 0;
  closed := false;
end;

-- CYCLES

-- The arbiter may leave any slot idle, which covers the credit priority and the age bound.
ruleset ready: boolean do
  rule "cycle idle"
    true
  ==>
  var op: op_t;
  begin
    clear_op(op);
    clock(op, ready);
  end;

  rule "cycle credit"
    credit_allowed()
  ==>
  var op: op_t;
  begin
    clear_op(op);
    op.kind := OP_CREDIT;
    op.queue := credit_head.queue;
    op.seq := issued[credit_head.queue];
    issued[credit_head.queue] := issued[credit_head.queue] + 1;
    undefine credit_head;
    credit_head.valid := false;
    clock(op, ready);
  end;

  ruleset e: entry_t; w: way_t do
    rule "cycle fill"
      fill_allowed(e, w)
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
      clock(op, ready);

      -- written after this cycle's compare at T
      tag[w] := op.queue;
      valid[w] := true;
    end;
  end;
end;

-- INPUTS

-- The credit port opens only while hit room is left for the grant.
ruleset q: queue_t do
  rule "grant accepted"
    !closed & !credit_head.valid & room_used < HIT_ROOM & accepted[q] + q < GRANT_LIMIT
  ==>
  begin
    credit_head.valid := true;
    credit_head.queue := q;
    room_used := room_used + 1;
    accepted[q] := accepted[q] + 1;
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

-- The victim's record is written at the fill's X, before any miss on it can allocate.
ruleset e: entry_t do
  rule "refetch returns"
    entry[e].state = ENTRY_WAITING
  ==>
  begin
    entry[e].fetched := memory[entry[e].queue];
    entry[e].state := ENTRY_LOADED;
  end;
end;

-- ENQUEUE MISS

-- An enqueue carries no grant, so only its miss matters here: it allocates an entry with no grant,
-- whose fill answers none. It is taken on a queue that is not cached, not the victim of a fill in
-- flight and not in the pipeline, with the credit reserve left free.
ruleset q: queue_t do
  rule "enqueue misses"
    !closed
    & free_entries() >= credits_in_flight() + 1 + CREDIT_RESERVE
    & !(exists w: way_t do valid[w] & tag[w] = q end)
    & !(exists e: entry_t do entry[e].state != ENTRY_FREE & entry[e].queue = q end)
    & !(exists s: stage_t do pipe[s].kind != OP_NONE & (pipe[s].queue = q | pipe[s].kind = OP_FILL & pipe[s].victim_valid & pipe[s].victim = q) end)
  ==>
  var found: boolean;
  begin
    found := false;
    for e: entry_t do
      if !found & entry[e].state = ENTRY_FREE then
        found := true;
        entry[e].state := ENTRY_WAITING;
        entry[e].queue := q;
        entry[e].grants := 0;
      end;
    end;
  end;
end;

-- SLICE 1

-- Slice 1 answers the grants of its queue as a correct slice may: a hit takes over every grant
-- that missed before it, and a fill response answers them with the slice's fill credit. Its
-- response register is loaded between edges and moves to the top on the next edge.
rule "other grant accepted"
  !closed & room_used < HIT_ROOM & accepted[OTHER_QUEUE] < OTHER_LIMIT
==>
begin
  other_pending := other_pending + 1;
  room_used := room_used + 1;
  accepted[OTHER_QUEUE] := accepted[OTHER_QUEUE] + 1;
end;

rule "other grant misses"
  other_pending > 0
==>
begin
  other_pending := other_pending - 1;
  other_missed := other_missed + 1;
  room_used := room_used - 1;
end;

rule "other hit response"
  other_pending > 0 & !lane[OTHER_SLICE].valid
==>
begin
  other_formed := other_formed + 1 + other_missed;
  lane[OTHER_SLICE].valid := true;
  lane[OTHER_SLICE].kind := HIT_RESPONSE;
  lane[OTHER_SLICE].queue := OTHER_QUEUE;
  lane[OTHER_SLICE].grants := 1 + other_missed;
  lane[OTHER_SLICE].version := other_formed;
  other_pending := other_pending - 1;
  other_missed := 0;
end;

rule "other fill response"
  other_missed > 0 & fill_credit[OTHER_SLICE] & !lane[OTHER_SLICE].valid
==>
begin
  other_formed := other_formed + other_missed;
  lane[OTHER_SLICE].valid := true;
  lane[OTHER_SLICE].kind := FILL_RESPONSE;
  lane[OTHER_SLICE].queue := OTHER_QUEUE;
  lane[OTHER_SLICE].grants := other_missed;
  lane[OTHER_SLICE].version := other_formed;
  other_missed := 0;
  fill_credit[OTHER_SLICE] := false;
end;

-- PROPERTIES

invariant "every grant held once"
  forall q: any_queue_t do answered[q] + grants_held(q) = accepted[q] end;

invariant "store holds one entry a queue"
  forall i: 0..STORE_DEPTH-1 do forall j: 0..STORE_DEPTH-1 do
    (i < j & j < store_count) -> store[i].queue != store[j].queue
  end end;

invariant "one fill credit a slice"
  forall p: slice_t do
    (fill_credit[p] ? 1 : 0) + (credit_return[p] ? 1 : 0) + (fill_register[p].valid ? 1 : 0)
    + (lane[p].valid & lane[p].kind = FILL_RESPONSE ? 1 : 0) = 1
  end;

invariant "hit room covers every grant in flight and every hit response"
  room_used = hits_held();

invariant "every grant answered once quiesced"
  quiesced() -> forall q: any_queue_t do answered[q] = accepted[q] end;

-- SCENARIOS

cover "hit at X takes over a waiting fill response"
  pipe[STAGE_X].kind = OP_CREDIT & pipe[STAGE_X].hit & store_index(pipe[STAGE_X].queue) < STORE_DEPTH;

cover "take-over in a cycle in which the response would be sent"
  pipe[STAGE_X].kind = OP_CREDIT & pipe[STAGE_X].hit & fill_credit[0] & store_count > 0
  & store[0].queue = pipe[STAGE_X].queue;

cover "hit one cycle behind its fill"
  pipe[STAGE_D].kind = OP_CREDIT & pipe[STAGE_D].hit
  & pipe[STAGE_X].kind = OP_FILL & pipe[STAGE_X].queue = pipe[STAGE_D].queue;

cover "hit two cycles behind its fill"
  pipe[STAGE_T].kind = OP_CREDIT
  & pipe[STAGE_X].kind = OP_FILL & pipe[STAGE_X].queue = pipe[STAGE_T].queue;

cover "fill response sent while a hit of its queue is in X"
  lane[0].valid & lane[0].kind = FILL_RESPONSE
  & pipe[STAGE_X].kind = OP_CREDIT & pipe[STAGE_X].hit & pipe[STAGE_X].queue = lane[0].queue;

cover "hit arrives while its slice's fill register holds its queue"
  exists p: slice_t do
    lane[p].valid & lane[p].kind = HIT_RESPONSE & fill_register[p].valid & fill_register[p].queue = lane[p].queue
  end;

cover "the same, with the fill register free to leave on that edge"
  hit_count = 0 & !output.valid
  & exists p: slice_t do
    lane[p].valid & lane[p].kind = HIT_RESPONSE & fill_register[p].valid & fill_register[p].queue = lane[p].queue
  end;

cover "hits of both slices arrive while their fill registers hold their queues"
  forall p: slice_t do
    lane[p].valid & lane[p].kind = HIT_RESPONSE & fill_register[p].valid & fill_register[p].queue = lane[p].queue
  end;

cover "fill adds to a waiting response of its queue"
  pipe[STAGE_X].kind = OP_FILL & store_index(pipe[STAGE_X].queue) < STORE_DEPTH;

cover "fill of a queue whose response leaves the store on the same edge"
  pipe[STAGE_X].kind = OP_FILL & fill_credit[0] & store_count > 0
  & store[0].queue = pipe[STAGE_X].queue;

cover "store full"
  store_count = STORE_DEPTH;

cover "fill held for store room"
  exists e: entry_t do entry[e].state = ENTRY_LOADED end
  & store_count + fills_in_flight() >= STORE_DEPTH;

cover "both fill registers full"
  fill_register[0].valid & fill_register[OTHER_SLICE].valid;

cover "hit room used up"
  room_used = HIT_ROOM;
