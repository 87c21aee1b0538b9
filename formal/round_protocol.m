-- Round protocol: two workers, one switch aggregator, a lossy network

const
  WORKERS : 2;
  INDICES : 3;
  MASKS : 8;
  ALL_ONES : INDICES;
  QUEUE_SLOTS : 2;
  RETRY_LIMIT : 2;
  LOSS_BUDGET : 2;
  DUPLICATE_BUDGET : 1;
  CHANNEL_SLOTS : 4;

  -- Design choices that the mutant runs turn off
  MATCH_AGGREGATOR : true;
  MATCH_INDEX : true;
  MATCH_SEQUENCE : true;
  EXPECTED_FROM_ZERO : true;
  CANCEL_UNSTAGED_RETRANSMISSION : true;

type
  worker_t : scalarset(WORKERS);
  index_t : 0..ALL_ONES;
  sequence_t : 0..255;
  position_t : 0..INDICES+1;
  kind_t : enum { BLOCK, EMPTY, SUM };
  unit_state_t : enum { RUNNING, DONE, FAILED };

  request_t : record
    worker : worker_t;
    kind : kind_t;
    index : index_t;
    next : index_t;
    sequence : sequence_t;
    block : index_t;
  end;

  reply_t : record
    worker : worker_t;
    aggregator : 0..1;
    kind : kind_t;
    index : index_t;
    global_next : index_t;
    sequence : sequence_t;
    sum : array [worker_t] of index_t;
  end;

  request_slot_t : scalarset(CHANNEL_SLOTS);
  reply_slot_t : scalarset(CHANNEL_SLOTS);

  unit_t : record
    state : unit_state_t;
    expected : index_t;
    sequence : sequence_t;
    filled : position_t;
    freed : position_t;
    outstanding : boolean;
    request : request_t;
    position : position_t;
    retries : 0..RETRY_LIMIT;
    timer : boolean;
    due : boolean;
    due_request : request_t;
    due_position : position_t;
    staged : request_t;
    lost : boolean;
  end;

  switch_t : record
    sequence : sequence_t;
    index : index_t;
    arrived : array [worker_t] of boolean;
    received : array [worker_t] of request_t;
    sum : array [worker_t] of index_t;
    global_next : index_t;
    shadow : reply_t;
    shadow_received : array [worker_t] of request_t;
  end;

var
  stream : array [worker_t] of array [0..INDICES-1] of boolean;
  queue_entry : array [worker_t] of array [position_t] of index_t;
  length : array [worker_t] of position_t;
  units : array [worker_t] of unit_t;
  aggregator : switch_t;
  requests : array [request_slot_t] of request_t;
  replies : array [reply_slot_t] of reply_t;
  losses : 0..LOSS_BUDGET;
  duplicates : 0..DUPLICATE_BUDGET;
  added : array [worker_t] of array [0..INDICES-1] of 0..2;
  summed : array [worker_t] of array [0..INDICES-1] of boolean;

-- Stream helpers

function stream_length(w : worker_t) : position_t;
var count : position_t;
begin
  count := 0;
  for i := 0 to INDICES-1 do
    if stream[w][i] then count := count + 1; end;
  end;
  return count;
end;

-- Entry k of the queue: the k-th nonzero index, then the marker
function find_entry(w : worker_t; k : position_t) : index_t;
var count : position_t;
begin
  count := 0;
  for i := 0 to INDICES-1 do
    if stream[w][i] then
      if count = k then return i; end;
      count := count + 1;
    end;
  end;
  return ALL_ONES;
end;

function entry(w : worker_t; k : position_t) : index_t;
begin
  return queue_entry[w][k];
end;

function blocks_held(w : worker_t) : position_t;
var delivered : position_t;
begin
  delivered := units[w].filled;
  if delivered > length[w] then delivered := length[w]; end;
  return delivered - units[w].freed;
end;

-- Fill every free slot at once
procedure refill(w : worker_t);
begin
  while units[w].filled <= length[w] &
        (entry(w, units[w].filled) = ALL_ONES | blocks_held(w) < QUEUE_SLOTS) do
    units[w].filled := units[w].filled + 1;
  end;
end;

function minimum(a : index_t; b : index_t) : index_t;
begin
  if a < b then return a; else return b; end;
end;

-- Channel helpers

function requests_in_flight() : 0..CHANNEL_SLOTS;
var count : 0..CHANNEL_SLOTS;
begin
  count := 0;
  for i : request_slot_t do
    if !isundefined(requests[i].worker) then count := count + 1; end;
  end;
  return count;
end;

function replies_in_flight() : 0..CHANNEL_SLOTS;
var count : 0..CHANNEL_SLOTS;
begin
  count := 0;
  for i : reply_slot_t do
    if !isundefined(replies[i].worker) then count := count + 1; end;
  end;
  return count;
end;

procedure send_request(r : request_t);
var placed : boolean;
begin
  placed := false;
  for i : request_slot_t do
    if !placed & isundefined(requests[i].worker) then
      requests[i] := r;
      placed := true;
    end;
  end;
  assert placed "request channel overflow";
end;

procedure send_reply(r : reply_t);
var placed : boolean;
begin
  placed := false;
  for i : reply_slot_t do
    if !placed & isundefined(replies[i].worker) then
      replies[i] := r;
      placed := true;
    end;
  end;
  assert placed "reply channel overflow";
end;

-- Messages that can no longer change anything

function older(a : sequence_t; b : sequence_t) : boolean;
begin
  return (a + 256 - b) % 256 >= 128;
end;

-- A reply older than its unit's round, or for a stopped unit, would only be
-- dropped, and a request older than its worker's round only draws such a
-- reply. We remove both at once to keep the state space small. This holds
-- only while the full match is in force, so the mutants keep them.
procedure collect();
begin
  if MATCH_AGGREGATOR & MATCH_INDEX & MATCH_SEQUENCE then
    for i : reply_slot_t do
      if !isundefined(replies[i].worker) then
        alias u : units[replies[i].worker] do
          if u.state != RUNNING | older(replies[i].sequence, u.sequence) then
            undefine replies[i];
          end;
        end;
      end;
    end;
    for i : request_slot_t do
      if !isundefined(requests[i].worker) then
        if older(requests[i].sequence, units[requests[i].worker].sequence) then
          undefine requests[i];
        end;
      end;
    end;
  end;
end;

-- Reply matching the outstanding request of its unit
function accepts(w : worker_t; r : reply_t) : boolean;
begin
  if units[w].state != RUNNING | !units[w].outstanding then return false; end;
  if MATCH_AGGREGATOR & r.aggregator != 0 then return false; end;
  if MATCH_INDEX & r.index != units[w].request.index then return false; end;
  if MATCH_SEQUENCE & r.sequence != units[w].request.sequence then return false; end;
  return true;
end;

-- Switch side, following the reliability section of the paper

procedure open_round(s : sequence_t);
begin
  aggregator.sequence := s;
  undefine aggregator.index;
  undefine aggregator.received;
  undefine aggregator.sum;
  undefine aggregator.global_next;
  for v : worker_t do
    aggregator.arrived[v] := false;
  end;
end;

procedure close_round();
var r : reply_t;
    any_block : boolean;
begin
  any_block := false;
  for v : worker_t do
    if aggregator.sum[v] != ALL_ONES then
      any_block := true;
      summed[v][aggregator.sum[v]] := true;
    end;
  end;

  r.aggregator := 0;
  if any_block then r.kind := SUM; else r.kind := EMPTY; end;
  r.index := aggregator.index;
  r.global_next := aggregator.global_next;
  r.sequence := aggregator.sequence;
  r.sum := aggregator.sum;
  for v : worker_t do
    r.worker := v;
    send_reply(r);
  end;

  undefine r.worker;
  aggregator.shadow := r;
  aggregator.shadow_received := aggregator.received;
  open_round((aggregator.sequence + 1) % 256);
end;

procedure switch_receives(q : request_t);
var w : worker_t;
    r : reply_t;
    ahead : sequence_t;
begin
  w := q.worker;
  if q.sequence = aggregator.sequence then
    if aggregator.arrived[w] then
      assert q = aggregator.received[w] "retransmission differs from the request";
    else
      if !isundefined(aggregator.index) then
        assert q.index = aggregator.index "workers disagree on the round index";
      end;
      aggregator.index := q.index;
      aggregator.received[w] := q;
      aggregator.arrived[w] := true;
      if q.kind = BLOCK then
        assert q.block = q.index "block added into the sum of another index";
        assert added[w][q.block] = 0 "block added twice";
        added[w][q.block] := added[w][q.block] + 1;
        aggregator.sum[w] := q.block;
      else
        aggregator.sum[w] := ALL_ONES;
      end;
      if isundefined(aggregator.global_next) then
        aggregator.global_next := q.next;
      else
        aggregator.global_next := minimum(aggregator.global_next, q.next);
      end;
      if forall v : worker_t do aggregator.arrived[v] end then
        close_round();
      end;
    end;
  elsif !isundefined(aggregator.shadow.sequence) & q.sequence = aggregator.shadow.sequence then
    assert q = aggregator.shadow_received[w] "retransmission differs from the request";
    r := aggregator.shadow;
    r.worker := w;
    send_reply(r);
  else
    ahead := (q.sequence + 256 - aggregator.sequence) % 256;
    assert ahead >= 128 "request ahead of the switch's round";
  end;
end;

-- Unit side

procedure accept(w : worker_t; r : reply_t);
var expected_kind : kind_t;
    head : index_t;
begin
  alias u : units[w] do

    -- Sum checks
    assert r.global_next > u.expected "global next index does not advance";
    assert u.request.kind = EMPTY | r.kind = SUM "block request answered with an empty reply";
    assert r.index = u.expected "result out of index order";
    expected_kind := EMPTY;
    for v : worker_t do
      if r.index != ALL_ONES & stream[v][r.index] then
        assert r.sum[v] = r.index "sum misses a block of its index";
        expected_kind := SUM;
      else
        assert r.sum[v] = ALL_ONES "sum holds a block of another index";
      end;
    end;
    assert r.kind = expected_kind "reply kind wrong for its index";

    -- Free the head block
    if u.request.kind = BLOCK then
      assert summed[w][u.request.block] "block freed before its round completed";
      u.freed := u.freed + 1;
      refill(w);
    end;

    -- Next round
    u.expected := r.global_next;
    u.sequence := (u.sequence + 1) % 256;
    u.outstanding := false;
    undefine u.request;
    undefine u.position;
    u.retries := 0;
    u.timer := false;
    u.lost := false;
    if CANCEL_UNSTAGED_RETRANSMISSION then
      u.due := false;
      undefine u.due_request;
      undefine u.due_position;
    end;

    head := entry(w, u.freed);
    assert head >= u.expected "a block below the expected index was skipped";

    -- End of stream
    if u.expected = ALL_ONES then
      u.state := DONE;
    end;
  end;
end;

-- Streams of two or three nonzero blocks at indices 0 to 2

ruleset first_mask : 0..MASKS-1; second_mask : 0..MASKS-1 do
startstate "streams"
var mask : 0..MASKS-1;
    taken : boolean;
begin
  taken := false;
  for w : worker_t do
    if taken then mask := second_mask; else mask := first_mask; end;
    taken := true;
    for i := 0 to INDICES-1 do
      stream[w][i] := mask % 2 = 1;
      mask := mask / 2;
    end;
  end;

  undefine units;
  for w : worker_t do
    length[w] := stream_length(w);
    for k : position_t do
      queue_entry[w][k] := find_entry(w, k);
    end;
    units[w].state := RUNNING;
    units[w].expected := 0;
    units[w].sequence := 0;
    units[w].filled := 0;
    units[w].freed := 0;
    units[w].outstanding := false;
    units[w].retries := 0;
    units[w].timer := false;
    units[w].due := false;
    units[w].lost := false;
    refill(w);
    for i := 0 to INDICES-1 do
      added[w][i] := 0;
      summed[w][i] := false;
    end;
  end;

  undefine aggregator;
  open_round(0);
  undefine requests;
  undefine replies;
  losses := LOSS_BUDGET;
  duplicates := DUPLICATE_BUDGET;
end;
end;

assume "two or three blocks per stream"
  forall w : worker_t do stream_length(w) >= 2 & stream_length(w) <= 3 end;

ruleset w : worker_t do
  alias u : units[w] do

  rule "send request"
    u.state = RUNNING & !u.outstanding & !u.due & isundefined(u.staged.worker) &
    u.expected != ALL_ONES & u.filled > u.freed &
    (entry(w, u.freed) != u.expected | u.filled > u.freed + 1)
  ==>
  var q : request_t;
      head : index_t;
  begin
    head := entry(w, u.freed);
    assert head >= u.expected "a block below the expected index was skipped";
    q.worker := w;
    q.index := u.expected;
    q.sequence := u.sequence;
    if head = u.expected | (!EXPECTED_FROM_ZERO & u.sequence = 0) then
      q.kind := BLOCK;
      q.block := head;
      q.next := entry(w, u.freed + 1);
      u.position := u.freed;
    else
      q.kind := EMPTY;
      q.block := ALL_ONES;
      q.next := head;
    end;
    u.request := q;
    u.outstanding := true;
    u.staged := q;
  end;

  rule "request leaves"
    !isundefined(u.staged.worker) & requests_in_flight() < CHANNEL_SLOTS
  ==>
  begin
    send_request(u.staged);
    if u.outstanding & u.staged.sequence = u.sequence then
      u.timer := true;
    end;
    undefine u.staged;
    collect();
  end;

  -- The timer may expire at any time after the request left.
  rule "time-out"
    u.state = RUNNING & u.outstanding & u.timer & !u.due &
    u.retries < RETRY_LIMIT
  ==>
  begin
    u.due := true;
    u.due_request := u.request;
    if u.request.kind = BLOCK then
      u.due_position := u.position;
    end;
    u.retries := u.retries + 1;
    u.timer := false;
  end;

  -- The last time-out stops the unit only after a loss in its round, or after
  -- the other worker stopped, so that a stuck switch cannot hide behind it.
  rule "retry limit"
    u.state = RUNNING & u.outstanding & u.timer & !u.due &
    u.retries = RETRY_LIMIT &
    (u.lost | exists v : worker_t do units[v].state = FAILED end)
  ==>
  begin
    u.state := FAILED;
    u.timer := false;
    collect();
  end;

  rule "stage retransmission"
    u.due & isundefined(u.staged.worker) & u.state = RUNNING
  ==>
  begin
    if u.due_request.kind = BLOCK then
      assert u.due_position >= u.freed "retransmission re-reads a freed block slot";
    end;
    u.staged := u.due_request;
    u.due := false;
    undefine u.due_request;
    undefine u.due_position;
  end;

  -- A reply for another aggregator that carries this unit's index and sequence
  rule "stray reply"
    u.state = RUNNING & u.outstanding
  ==>
  var r : reply_t;
  begin
    r.worker := w;
    r.aggregator := 1;
    r.kind := SUM;
    r.index := u.request.index;
    r.global_next := ALL_ONES;
    r.sequence := u.request.sequence;
    for v : worker_t do r.sum[v] := ALL_ONES; end;
    if accepts(w, r) then
      accept(w, r);
      collect();
    end;
  end;

  end;
end;

-- Network

ruleset i : request_slot_t do
  rule "switch takes request"
    !isundefined(requests[i].worker) & replies_in_flight() + WORKERS <= CHANNEL_SLOTS
  ==>
  var q : request_t;
  begin
    q := requests[i];
    undefine requests[i];
    switch_receives(q);
    collect();
  end;

  rule "request lost"
    !isundefined(requests[i].worker) & losses > 0
  ==>
  begin
    alias u : units[requests[i].worker] do
      if u.outstanding & requests[i].sequence = u.sequence then u.lost := true; end;
    end;
    undefine requests[i];
    losses := losses - 1;
  end;

  rule "request duplicated"
    !isundefined(requests[i].worker) & duplicates > 0 & requests_in_flight() < CHANNEL_SLOTS
  ==>
  begin
    send_request(requests[i]);
    duplicates := duplicates - 1;
  end;
end;

ruleset i : reply_slot_t do
  rule "unit takes reply"
    !isundefined(replies[i].worker)
  ==>
  var r : reply_t;
  begin
    r := replies[i];
    undefine replies[i];
    if accepts(r.worker, r) then
      accept(r.worker, r);
      collect();
    end;
  end;

  rule "reply lost"
    !isundefined(replies[i].worker) & losses > 0
  ==>
  begin
    alias u : units[replies[i].worker] do
      if u.outstanding & replies[i].aggregator = 0 & replies[i].sequence = u.sequence then
        u.lost := true;
      end;
    end;
    undefine replies[i];
    losses := losses - 1;
  end;

  rule "reply duplicated"
    !isundefined(replies[i].worker) & duplicates > 0 & replies_in_flight() < CHANNEL_SLOTS
  ==>
  begin
    send_reply(replies[i]);
    duplicates := duplicates - 1;
  end;
end;

rule "finished"
  (forall w : worker_t do units[w].state != RUNNING & isundefined(units[w].staged.worker) end) &
  requests_in_flight() = 0 & replies_in_flight() = 0
==>
begin
end;

-- Checks

invariant "every block summed exactly once when all are done"
  (forall w : worker_t do units[w].state = DONE end) ->
  forall w : worker_t do forall i : 0..INDICES-1 do
    added[w][i] = (stream[w][i] ? 1 : 0)
  end end;

invariant "no block held after its unit is done"
  forall w : worker_t do units[w].state = DONE -> blocks_held(w) = 0 end;

liveness "every stream ends, or a unit stops at its retry limit"
  forall w : worker_t do units[w].state != RUNNING end;

cover "both streams end"
  forall w : worker_t do units[w].state = DONE end;

cover "a unit stops at its retry limit"
  exists w : worker_t do units[w].state = FAILED end;

cover "round 0 meets a block and an empty request"
  !isundefined(aggregator.shadow.sequence) & aggregator.shadow.sequence = 0 &
  exists v : worker_t do aggregator.shadow.sum[v] = ALL_ONES end &
  exists v : worker_t do aggregator.shadow.sum[v] != ALL_ONES end;

cover "retransmission reaches the switch after its round closed, unit still waiting"
  exists i : request_slot_t do
    !isundefined(requests[i].worker) &
    !isundefined(aggregator.shadow.sequence) &
    requests[i].sequence = aggregator.shadow.sequence &
    units[requests[i].worker].outstanding &
    units[requests[i].worker].sequence = requests[i].sequence
  end;

cover "two matching replies in flight to one waiting unit"
  exists i : reply_slot_t do exists j : reply_slot_t do
    i != j & !isundefined(replies[i].worker) & !isundefined(replies[j].worker) &
    replies[i].worker = replies[j].worker &
    accepts(replies[i].worker, replies[i]) & accepts(replies[j].worker, replies[j])
  end end;

cover "retransmission still staged after its reply was accepted"
  exists w : worker_t do
    !isundefined(units[w].staged.worker) &
    (!units[w].outstanding | units[w].staged.sequence != units[w].sequence)
  end;

