-- Slice pipeline and the top's arbiters at its output port, one rule firing per clock edge

const
  UNITS : 2;
  SLOTS : 2;
  RESULTS : 2;
  RETRY_LIMIT : 1;

  -- Edges the top may keep a transmit offer waiting beyond the earliest
  -- grant, unless a rule of the shared port holds it back
  GRANT_DELAY : 1;

  -- Age at which a write-back offer goes ahead of transmit (32 in the design)
  WB_AGE : 32;

  -- Parts of the pipeline and its checks that a run takes in. The whole
  -- model at once is too large, so formal/run_models.sh checks it in parts.
  STALE_REPLIES : true;
  WRITE_BACK : true;
  TRANSMIT : true;
  PROGRESS : true;
  STOP : false;

  -- With ROUNDS false the units and fills are left out, and the slice offers
  -- requests and results whenever it may, so that the arbiters see every
  -- pattern. A block request still stages its rows.
  ROUNDS : true;

  -- Inputs a run chooses from in each cycle
  FILL_CHOICES : UNITS + 1;
  TIMEOUT_CHOICES : UNITS + 1;
  TX_CHOICES : 3;
  WB_CHOICES : 3;
  SOURCE_CHOICES : 1;

  -- Design choices that the mutant runs change
  FILL_LOOKAHEAD : 2;
  OFFERS_HELD : 1;
  NEXT_OFFER_AFTER_CAPTURE : true;
  RESULT_READ_AFTER_CAPTURE : true;
  SELECT_AT_LAUNCH : true;
  WRITE_AFTER_MATCH : true;
  CANCEL_UNOFFERED_RETRANSMISSION : true;
  RULE_T1 : true;
  RULE_T2 : true;
  RULE_W1 : true;
  RULE_W2 : true;
  SLICE_KEEPS_OFFERS : true;
  TOP_KEEPS_OFFERS : true;

  -- A granted packet keeps its entry until its last beat leaves, so one
  -- more entry than the offers held
  OFFER_ENTRIES : OFFERS_HELD + 1;

type
  unit_t : 0..UNITS-1;
  slot_t : 0..SLOTS-1;
  result_t : scalarset(RESULTS);
  row_t : 0..1;
  entry_t : 0..OFFER_ENTRIES-1;
  block_state_t : enum { VACANT, FILLING, HELD };
  result_state_t : enum { FREE, RESERVED, WRITING, WAITING, READING };
  stream_t : enum { IDLE, REQUEST, RESULT };

  fill_beat_t : record
    unit : unit_t;
    beat : row_t;
  end;

  block_read_t : record
    unit : unit_t;
    slot : slot_t;
    row : row_t;
  end;

  block_data_t : record
    unit : unit_t;
    slot : slot_t;
    row : row_t;
    generation : boolean;
  end;

  offer_t : record
    unit : unit_t;
    block : boolean;
    slot : slot_t;
    generation : boolean;
    age : 0..GRANT_DELAY;
    granted : boolean;
    since_grant : 0..2;
  end;

  reply_beat_t : record
    unit : unit_t;
    first : boolean;
    sum : boolean;
    current : boolean;
    next_block : boolean;
  end;

  open_reply_t : record
    accepted : boolean;
    slot : result_t;
  end;

  result_row_t : record
    slot : result_t;
    row : row_t;
  end;

  result_slot_t : record
    state : result_state_t;
    unit : unit_t;
    rows : 0..2;
    read : 0..2;
  end;

  wb_offer_t : record
    held : boolean;
    result : result_t;
    granted : boolean;
    since_grant : 0..2;
  end;

  -- The top's view of this slice. Other slices appear only through the
  -- choices of each cycle: transmit may grant another slice's two-beat
  -- packet, and write-back may be told that another slice holds a transmit
  -- offer. Both arbiters decide from the pending offer and the offer wire.
  -- single is the one-beat flag of the pending transmit offer, undefined
  -- while none is pending.
  top_t : record
    single : boolean;
    result : boolean;
    age : 0..WB_AGE;
    room : boolean;
    waited : 0..1;
    tx_two : boolean;
    tx_this_two : boolean;
    wb_this : boolean;
    slot_cost : boolean;
    select : array [0..2] of stream_t;
  end;

  unit_state_t : record
    outstanding : boolean;
    block : boolean;
    next_block : boolean;
    launched : boolean;
    timer : boolean;
    retries : 0..RETRY_LIMIT;
    due : boolean;
    result : result_t;
    head : slot_t;
    blocks : array [slot_t] of block_state_t;
    generation : array [slot_t] of boolean;
    rows : array [slot_t] of array [row_t] of boolean;
    filling : slot_t;
    words : 0..SLOTS;
    credits : 0..SLOTS;
    accepted : boolean;
  end;

  decision_t : record
    offer : unit_t;
    offer_block : boolean;
    result : result_t;
    wb_read : result_row_t;
    wb_offer : boolean;
    match : boolean;
    launch_request : boolean;
    launch_result : boolean;
    select_request : boolean;
    select_result : boolean;
  end;

var
  running : boolean;
  units : array [unit_t] of unit_state_t;

  -- Block queue port and the transmit staging: row 0 in the launch
  -- register, row 1 in its staging register. An empty request loads a zero
  -- row 0, which takes no port cycle.
  fill_at : array [0..2] of fill_beat_t;
  fill_open : unit_t;
  read_at : array [0..1] of block_read_t;
  read_out : block_data_t;
  zero_at : boolean;
  zero_out : boolean;
  stage : array [row_t] of block_data_t;
  offers : array [entry_t] of offer_t;
  offer_next : unit_t;

  -- Index words on their way to the unit's registers
  index_pipe : array [0..1] of unit_t;

  -- Reply path and receive buffer port
  rx_in : reply_beat_t;
  rx_open : open_reply_t;
  rx_write : result_row_t;
  results : array [result_t] of result_slot_t;
  wb_order : array [0..RESULTS-1] of result_t;
  wb_read : result_row_t;
  wb_out : result_row_t;
  wb_stage : array [row_t] of result_t;
  wb_offer : wb_offer_t;

  top : top_t;

  -- Decisions taken from the current cycle and applied at the edge. They are
  -- cleared before the rule ends, so they never reach a stored state.
  decided : decision_t;

-- Helpers

-- An offer counts from its pulse until its grant is captured, the edge
-- before its first beat leaves, so the next offer loads with that beat.
function offers_counted() : 0..OFFER_ENTRIES;
var count : 0..OFFER_ENTRIES;
begin
  count := 0;
  for i : entry_t do
    if !isundefined(offers[i].unit) &
       (!offers[i].granted | NEXT_OFFER_AFTER_CAPTURE & offers[i].since_grant = 0) then
      count := count + 1;
    end;
  end;
  return count;
end;

function offered(u : unit_t) : boolean;
begin
  return exists i : entry_t do !isundefined(offers[i].unit) & offers[i].unit = u end;
end;

function slice_empty() : boolean;
begin
  return forall i : entry_t do isundefined(offers[i].unit) end & isundefined(wb_offer.held);
end;

function reply_open() : boolean;
begin
  if isundefined(rx_in.unit) then return !isundefined(rx_open.accepted); end;
  return rx_in.first & rx_in.sum;
end;

function free_result() : boolean;
begin
  return exists s : result_t do results[s].state = FREE end;
end;

function reply_matches() : boolean;
begin
  return !isundefined(rx_in.unit) & rx_in.first & rx_in.current &
         units[rx_in.unit].outstanding;
end;

function words_needed(u : unit_t) : 1..2;
begin
  if units[u].next_block then return 2; else return 1; end;
end;

-- A unit is ready for an offer when a retransmission is due, or when it can
-- start a round. The unit whose reply is matched in this cycle waits a cycle.
function ready(u : unit_t) : boolean;
begin
  if offered(u) then return false; end;
  if reply_matches() & rx_in.unit = u then return false; end;
  if units[u].due then
    assert units[u].outstanding "retransmission still due after its round was answered";
    return true;
  end;
  return !units[u].outstanding & free_result() & units[u].words >= words_needed(u);
end;

function request_has_block(u : unit_t) : boolean;
begin
  if units[u].due then return units[u].block; else return units[u].next_block; end;
end;

-- Both block reads must fall in port cycles that fill_early shows free.
function read_window_free() : boolean;
begin
  if !TRANSMIT then return true; end;
  if !isundefined(read_at[1].unit) then return false; end;
  if !isundefined(fill_at[1].unit) then return false; end;
  if FILL_LOOKAHEAD >= 2 & !isundefined(fill_at[2].unit) then return false; end;
  return true;
end;

function may_offer() : boolean;
begin
  return running & offers_counted() < OFFERS_HELD;
end;

function wb_count() : 0..RESULTS;
var count : 0..RESULTS;
begin
  count := 0;
  for i := 0 to RESULTS-1 do
    if !isundefined(wb_order[i]) then count := count + 1; end;
  end;
  return count;
end;

procedure wb_push(s : result_t);
var placed : boolean;
begin
  placed := false;
  for i := 0 to RESULTS-1 do
    if !placed & isundefined(wb_order[i]) then
      wb_order[i] := s;
      placed := true;
    end;
  end;
  assert placed "write-back order overflow";
end;

procedure wb_pop();
begin
  for i := 0 to RESULTS-2 do
    if isundefined(wb_order[i+1]) then
      undefine wb_order[i];
    else
      wb_order[i] := wb_order[i+1];
    end;
  end;
  undefine wb_order[RESULTS-1];
end;

procedure release_result(s : result_t);
begin
  results[s].state := FREE;
  undefine results[s].unit;
  undefine results[s].rows;
  undefine results[s].read;
end;

procedure free_block(u : unit_t);
begin
  alias q : units[u] do
    assert q.blocks[q.head] = HELD "freed slot does not hold a block";
    if !TRANSMIT then return; end;
    q.blocks[q.head] := VACANT;
    q.head := (q.head + 1) % SLOTS;
    q.words := q.words - 1;
    q.credits := q.credits + 1;
  end;
end;

-- The top's arbiters

function tx_offer_held() : boolean;
begin
  return !isundefined(top.single);
end;

-- T1 and T2 hold transmit off this slice, and a packet's second beat holds
-- transmit off every slice.
function tx_may_grant() : boolean;
begin
  if !tx_offer_held() | top.tx_two then return false; end;
  if RULE_T1 & top.wb_this then return false; end;
  if RULE_T2 & top.result & top.age >= WB_AGE & top.room then return false; end;
  return true;
end;

function tx_must_grant() : boolean;
begin
  return tx_may_grant() &
    exists i : entry_t do
      !isundefined(offers[i].unit) & !offers[i].granted & offers[i].age = GRANT_DELAY
    end;
end;

-- Transmit: 0 grants this slice nothing, 1 grants it, 2 grants another
-- slice's two-beat packet
function tx_allowed(tx : 0..TX_CHOICES-1) : boolean;
begin
  if tx = 0 then return !tx_must_grant(); end;
  if tx = 1 then return tx_may_grant(); end;
  return !top.tx_two & !tx_must_grant();
end;

function tx_grants_two(tx : 0..TX_CHOICES-1) : boolean;
begin
  if tx = 2 then return true; end;
  if tx = 0 then return false; end;
  return !top.single;
end;

-- W1 keeps the beats apart, W2 keeps write-back from costing transmit a slot
function wb_may_grant(tx : 0..TX_CHOICES-1; another_offer : boolean) : boolean;
begin
  if !top.result | !top.room then return false; end;
  if RULE_W1 & (tx = 1 | top.tx_this_two) then return false; end;
  if RULE_W2 & tx_offer_held() & tx != 2 & !another_offer & top.age < WB_AGE then
    return false;
  end;
  return true;
end;

-- Write-back: 0 grants this slice nothing, 1 grants it, 2 grants it because
-- another slice holds a transmit offer that transmit may grant next
function wb_allowed(tx : 0..TX_CHOICES-1; wb : 0..WB_CHOICES-1) : boolean;
begin
  if wb = 0 then return !(top.result & top.age >= WB_AGE & wb_may_grant(tx, false)); end;
  if wb = 1 then return wb_may_grant(tx, false); end;
  return !wb_may_grant(tx, false) & wb_may_grant(tx, true);
end;

procedure expect(s : stream_t; single : boolean);
begin
  assert top.select[1] = IDLE "two beats granted onto one port cycle";
  top.select[1] := s;
  if !single then
    assert top.select[2] = IDLE "two beats granted onto one port cycle";
    top.select[2] := s;
  end;
end;

procedure top_add_offer(single : boolean);
begin
  assert isundefined(top.single) "more transmit offers than the top holds";
  top.single := single;
end;

-- The slice takes a grant for its one offer not yet granted
procedure grant_request();
var single : boolean;
    found : boolean;
    k : entry_t;
begin
  single := top.single;
  undefine top.single;
  found := false;
  for i : entry_t do
    if !isundefined(offers[i].unit) & !offers[i].granted then
      assert !found "more transmit offers than the top holds";
      k := i;
      found := true;
    end;
  end;
  assert found "transmit grant without an offer";
  assert offers[k].block = !single "one-beat flag disagrees with the offer";
  offers[k].granted := true;
  offers[k].since_grant := 0;
  expect(REQUEST, single);
end;

procedure grant_result();
begin
  top.result := false;
  undefine top.age;
  top.room := false;
  top.waited := 0;
  assert !isundefined(wb_offer.held) & !wb_offer.granted "write-back grant without an offer";
  wb_offer.granted := true;
  wb_offer.since_grant := 0;
  expect(RESULT, false);
end;

-- Decisions for the next cycle, from the current one

procedure decide(source : 0..SOURCE_CHOICES-1);
var u : unit_t;
    chosen : boolean;
    s : result_t;
begin
  undefine decided;
  decided.launch_request := false;
  decided.launch_result := false;
  decided.select_request := false;
  decided.select_result := false;

  -- Offers that no unit stands behind
  if !ROUNDS then
    if source % 3 != 0 then
      decided.offer := 0;
      decided.offer_block := source % 3 = 2;
    end;
    decided.wb_offer := source >= 3;
    return;
  end;

  decided.match := reply_matches();

  -- Transmit offer, round robin over ready units
  if may_offer() then
    chosen := false;
    for step := 0 to UNITS-1 do
      if !chosen then
        u := (offer_next + step) % UNITS;
        if ready(u) & (!request_has_block(u) | read_window_free()) then
          chosen := true;
        end;
      end;
    end;
    if chosen then
      decided.offer := u;
      if !units[u].due then
        for r : result_t do
          if isundefined(decided.result) & results[r].state = FREE then
            decided.result := r;
          end;
        end;
      end;
    end;
  end;

  -- Write-back read in a cycle without a reply write
  if running & isundefined(rx_in.unit) & wb_count() > 0 then
    s := wb_order[0];
    if results[s].state = WAITING then
      if (isundefined(wb_offer.held) & isundefined(wb_stage[0]) & isundefined(wb_stage[1])) |
         (!isundefined(wb_offer.held) & wb_offer.granted &
          (wb_offer.since_grant >= 1 | !RESULT_READ_AFTER_CAPTURE)) then
        decided.wb_read.slot := s;
        decided.wb_read.row := 0;
      end;
    elsif results[s].read = 1 then
      decided.wb_read.slot := s;
      decided.wb_read.row := 1;
    end;
  end;

  -- Write-back offer once a whole result is staged
  decided.wb_offer := running & isundefined(wb_offer.held) &
                      !isundefined(wb_stage[0]) & !isundefined(wb_stage[1]);
end;

-- Beats launched at this edge. out_* is an AND-OR of the transmit and
-- write-back launch registers under the slice's stream selects, which load
-- at the launch edge.

procedure launch_requests();
var beat : row_t;
    kept : array [entry_t] of offer_t;
    count : 0..OFFER_ENTRIES;
    finished : boolean;
begin
  undefine kept;
  count := 0;
  for i : entry_t do
    finished := false;
    if !SELECT_AT_LAUNCH & !isundefined(offers[i].unit) & offers[i].granted &
       offers[i].since_grant = 0 then
      decided.select_request := true;
    end;
    if !isundefined(offers[i].unit) & offers[i].granted &
       (offers[i].since_grant = 1 | (offers[i].since_grant = 2 & offers[i].block)) then
      assert !decided.launch_request "two request beats at one edge";
      decided.launch_request := true;
      decided.select_request := true;
      beat := offers[i].since_grant - 1;
      if offers[i].block & TRANSMIT then
        alias b : stage[beat] do
          if ROUNDS then
            assert !isundefined(b.unit) & !isundefined(b.generation) &
                   b.unit = offers[i].unit & b.slot = offers[i].slot &
                   b.row = beat & b.generation = offers[i].generation
              "block sent before it is staged";
          else
            assert !isundefined(b.unit) & b.row = beat "block sent before it is staged";
          end;
          undefine b;
        end;
      end;
      if beat = 0 & units[offers[i].unit].outstanding then
        units[offers[i].unit].launched := true;
        units[offers[i].unit].timer := true;
      end;
      finished := beat = 1 | !offers[i].block;
    end;
    if !isundefined(offers[i].unit) & !finished then
      kept[count] := offers[i];
      count := count + 1;
    end;
  end;
  offers := kept;
end;

procedure launch_results();
var beat : row_t;
begin
  if !SELECT_AT_LAUNCH & !isundefined(wb_offer.held) & wb_offer.granted &
     wb_offer.since_grant = 0 then
    decided.select_result := true;
  end;
  if !isundefined(wb_offer.held) & wb_offer.granted &
     (wb_offer.since_grant = 1 | wb_offer.since_grant = 2) then
    beat := wb_offer.since_grant - 1;
    if ROUNDS then
      assert !isundefined(wb_stage[beat]) & wb_stage[beat] = wb_offer.result
        "result sent before it is staged";
      undefine wb_stage[beat];
    end;
    assert !decided.launch_request "two beats on the output port";
    decided.launch_result := true;
    decided.select_result := true;
    if beat = 1 then
      undefine wb_offer;
    end;
  end;
end;

-- The top's stream selects must match what the slice launches
procedure check_port();
begin
  assert !(decided.select_request & decided.select_result) "two streams selected onto the port";
  if decided.launch_request then
    assert top.select[0] = REQUEST "stream select disagrees with the port";
  elsif decided.launch_result then
    assert top.select[0] = RESULT "stream select disagrees with the port";
  else
    assert top.select[0] = IDLE "stream select disagrees with the port";
  end;
  top.select[0] := top.select[1];
  top.select[1] := top.select[2];
  top.select[2] := IDLE;
end;

-- Staging registers take the memory outputs of the last cycle. Row 0 goes
-- into the launch register, which also carries the second beat from the
-- edge it leaves, so row 0 must not land at an edge of its stream's launch.

procedure capture_stage();
begin
  if (!isundefined(read_out.unit) & read_out.row = 0) | zero_out then
    assert !decided.launch_request "launch register overwritten while its beat is on the port";
  end;
  if zero_out then
    assert isundefined(stage[0].unit) "staging overwritten before launch";
  end;
  if !isundefined(read_out.unit) then
    assert isundefined(stage[read_out.row].unit) "staging overwritten before launch";
    stage[read_out.row] := read_out;
  end;
end;

procedure capture_wb_stage();
begin
  if !isundefined(wb_out.slot) & wb_out.row = 0 then
    assert !decided.launch_result "launch register overwritten while its beat is on the port";
  end;
  if !isundefined(wb_out.slot) then
    assert isundefined(wb_stage[wb_out.row]) "write-back staging overwritten before launch";
    wb_stage[wb_out.row] := wb_out.slot;
  end;
end;

-- Block queue port: a fill beat goes first, a transmit read only in a free cycle

procedure block_queue_port();
var s : slot_t;
begin
  undefine read_out;
  zero_out := zero_at;
  zero_at := false;
  if !isundefined(fill_at[0].unit) then
    assert isundefined(read_at[0].unit) "fill beat lost";
    alias q : units[fill_at[0].unit] do
      if fill_at[0].beat = 0 then
        if q.blocks[q.head] = VACANT then s := q.head; else s := (q.head + 1) % SLOTS; end;
        assert q.blocks[s] = VACANT "fill overwrites a held block";
        q.blocks[s] := FILLING;
        if isundefined(q.generation[s]) then
          q.generation[s] := false;
        else
          q.generation[s] := !q.generation[s];
        end;
        q.rows[s][0] := q.generation[s];
        q.filling := s;
      else
        q.rows[q.filling][1] := q.generation[q.filling];
        q.blocks[q.filling] := HELD;
        undefine q.filling;
        index_pipe[0] := fill_at[0].unit;
      end;
    end;
  elsif !isundefined(read_at[0].unit) then
    alias r : read_at[0] do
      read_out.unit := r.unit;
      read_out.slot := r.slot;
      read_out.row := r.row;
      if !isundefined(units[r.unit].rows[r.slot][r.row]) then
        read_out.generation := units[r.unit].rows[r.slot][r.row];
      end;
    end;
  end;
end;

-- Receive buffer port: a reply write goes first, a write-back read only in a free cycle

procedure write_result(s : result_t);
begin
  assert results[s].state != WAITING & results[s].state != READING
    "result slot written while it holds an unread result";
  assert results[s].state = WRITING "reply written into a slot it does not own";
  results[s].rows := results[s].rows + 1;
  if results[s].rows = 2 then
    if WRITE_BACK then
      results[s].state := WAITING;
      wb_push(s);
    else
      release_result(s);
    end;
  end;
end;

procedure receive_port();
begin
  undefine wb_out;
  if !isundefined(rx_write.slot) then
    assert isundefined(wb_read.slot) "receive buffer port collision";
    write_result(rx_write.slot);
  elsif !isundefined(wb_read.slot) then
    wb_out := wb_read;
    if wb_read.row = 1 then
      release_result(wb_read.slot);
      wb_pop();
    end;
  end;
end;

-- Reply match, fixed at one cycle

procedure take_reply();
var u : unit_t;
    s : result_t;
begin
  undefine rx_write;
  if isundefined(rx_in.unit) then return; end;
  u := rx_in.unit;

  if !rx_in.first then
    if rx_open.accepted then
      rx_write.slot := rx_open.slot;
      rx_write.row := 1;
    end;
    undefine rx_open;
    return;
  end;

  -- Writing the first beat before the match puts it in the unit's last slot
  if !WRITE_AFTER_MATCH & rx_in.sum & !isundefined(units[u].result) then
    assert isundefined(wb_read.slot) "receive buffer port collision";
    assert results[units[u].result].state != WAITING &
           results[units[u].result].state != READING
      "result slot written while it holds an unread result";
  end;

  if decided.match then
    alias q : units[u] do
      s := q.result;
      if q.block then
        assert rx_in.sum "block request answered with an empty reply";
        free_block(u);
      end;
      if rx_in.sum then
        results[s].state := WRITING;
        results[s].rows := 0;
        if WRITE_AFTER_MATCH then
          rx_write.slot := s;
          rx_write.row := 0;
        else
          results[s].rows := 1;
        end;
        rx_open.accepted := true;
        rx_open.slot := s;
      else
        release_result(s);
      end;
      q.outstanding := false;
      undefine q.block;
      q.next_block := rx_in.next_block;
      q.launched := false;
      q.timer := false;
      q.retries := 0;
      if CANCEL_UNOFFERED_RETRANSMISSION then
        q.due := false;
      end;
      if WRITE_AFTER_MATCH then
        undefine q.result;
      end;
      q.accepted := true;
    end;
  elsif rx_in.sum then
    rx_open.accepted := false;
  end;
end;

-- Offers age, and granted packets count towards their beats

procedure advance_offers();
begin
  for i : entry_t do
    if !isundefined(offers[i].unit) then
      if offers[i].granted then
        if offers[i].since_grant < 2 then
          offers[i].since_grant := offers[i].since_grant + 1;
        end;
      elsif offers[i].age < GRANT_DELAY then
        offers[i].age := offers[i].age + 1;
      end;
    end;
  end;
  if !isundefined(wb_offer.held) & wb_offer.granted & wb_offer.since_grant < 2 then
    wb_offer.since_grant := wb_offer.since_grant + 1;
  end;
end;

-- The top's decisions at this edge

procedure arbitrate(tx : 0..TX_CHOICES-1; wb : 0..WB_CHOICES-1);
var held : boolean;
    aged : boolean;
    cost : boolean;
    two : boolean;
begin
  -- A write-back grant with none of W2's exceptions stops transmit from
  -- granting this slice at the next edge
  assert !(top.slot_cost & tx_offer_held() & !top.tx_two) "transmit slot lost to write-back";

  held := tx_offer_held();
  aged := top.result & top.age >= WB_AGE & top.room;
  two := tx_grants_two(tx);
  cost := wb = 1 & held & tx != 2 & !(top.result & top.age >= WB_AGE);

  if tx = 1 then grant_request(); end;
  if wb >= 1 then grant_result(); end;

  if aged & wb = 0 then
    assert top.waited = 0 "write-back offer passed over after its age";
    top.waited := 1;
  end;
  if top.result & top.age < WB_AGE then
    top.age := top.age + 1;
  end;

  top.tx_two := two;
  top.tx_this_two := tx = 1 & two;
  top.wb_this := wb >= 1;
  top.slot_cost := cost;
end;

-- Decisions take effect

procedure apply_decisions();
var u : unit_t;
    s : result_t;
    i : entry_t;
    placed : boolean;
begin
  -- Transmit offer and its two block reads
  if !isundefined(decided.offer) then
    u := decided.offer;
    placed := false;
    for k : entry_t do
      if !placed & isundefined(offers[k].unit) then
        i := k;
        placed := true;
      end;
    end;
    assert placed "more transmit offers than the slice holds";
    offers[i].unit := u;
    offers[i].age := 0;
    offers[i].granted := false;

    if !ROUNDS then
      offers[i].block := decided.offer_block;
      if decided.offer_block & TRANSMIT then
        offers[i].slot := 0;
        assert isundefined(read_at[0].unit) "transmit reads overlap";
        read_at[0].unit := 0;
        read_at[0].slot := 0;
        read_at[0].row := 0;
        read_at[1] := read_at[0];
        read_at[1].row := 1;
      end;
    else
      offer_next := (u + 1) % UNITS;
      alias q : units[u] do
        if q.due then
          q.due := false;
        else
          s := decided.result;
          assert results[s].state = FREE "reserved result slot not free";
          results[s].state := RESERVED;
          results[s].unit := u;
          q.result := s;
          q.outstanding := true;
          q.block := q.next_block;
          undefine q.next_block;
          q.launched := false;
          q.timer := false;
          q.retries := 0;
        end;

        offers[i].block := q.block;
        if q.block & TRANSMIT then
          offers[i].slot := q.head;
          offers[i].generation := q.generation[q.head];
          assert isundefined(read_at[0].unit) "transmit reads overlap";
          read_at[0].unit := u;
          read_at[0].slot := q.head;
          read_at[0].row := 0;
          read_at[1] := read_at[0];
          read_at[1].row := 1;
        end;
      end;
    end;
    if TRANSMIT & !offers[i].block then
      zero_at := true;
    end;
    top_add_offer(!offers[i].block);
  end;

  -- Write-back read
  if !isundefined(decided.wb_read.slot) then
    wb_read := decided.wb_read;
    s := decided.wb_read.slot;
    if decided.wb_read.row = 0 then
      results[s].state := READING;
    end;
    results[s].read := decided.wb_read.row + 1;
  end;

  -- Write-back offer
  if decided.wb_offer then
    wb_offer.held := true;
    if ROUNDS then
      wb_offer.result := wb_stage[0];
    end;
    wb_offer.granted := false;
    top.result := true;
    top.age := 0;
  end;
end;

-- A vacant slot that no offer still reads keeps nothing worth knowing

procedure tidy();
begin
  for u : unit_t do
    for s : slot_t do
      if units[u].blocks[s] = VACANT &
         !exists i : entry_t do
           !isundefined(offers[i].unit) & offers[i].unit = u & offers[i].block &
           offers[i].slot = s
         end then
        undefine units[u].rows[s];
        undefine units[u].generation[s];
      elsif !isundefined(units[u].generation[s]) & units[u].generation[s] &
            !exists i : entry_t do
              !isundefined(offers[i].unit) & offers[i].unit = u & offers[i].block &
              offers[i].slot = s
            end then
        -- Only the generation relative to an offer matters, so an unread
        -- slot is kept at generation false.
        units[u].generation[s] := false;
        for r : row_t do
          if !isundefined(units[u].rows[s][r]) then
            units[u].rows[s][r] := !units[u].rows[s][r];
          end;
        end;
      end;
    end;
  end;
end;

-- Inputs the top and the network may drive

-- A block's two fill beats come in consecutive cycles, for a unit with room.
function fill_allowed(fill : 0..FILL_CHOICES-1) : boolean;
begin
  if fill = 0 then return true; end;
  if !TRANSMIT | !running then return false; end;
  return isundefined(fill_open) & units[fill-1].credits > 0;
end;

-- Reply choices: 0 none, 1 the second beat of the open reply, then for each
-- unit four current replies (sum or empty, next request with or without its
-- block) and one stale sum
const
  REPLY_CHOICES : 2 + 5 * UNITS;

function reply_unit(choice : 0..REPLY_CHOICES-1) : unit_t;
begin
  return (choice - 2) / 5;
end;

function reply_current(choice : 0..REPLY_CHOICES-1) : boolean;
begin
  return (choice - 2) % 5 < 4;
end;

function reply_sum(choice : 0..REPLY_CHOICES-1) : boolean;
begin
  return !reply_current(choice) | (choice - 2) % 5 < 2;
end;

function reply_next_block(choice : 0..REPLY_CHOICES-1) : boolean;
begin
  return reply_current(choice) & (choice - 2) % 2 = 0;
end;

function reply_allowed(choice : 0..REPLY_CHOICES-1) : boolean;
begin
  if choice = 0 then return true; end;
  if choice = 1 then return reply_open(); end;
  if reply_open() | !running then return false; end;
  if !reply_current(choice) then return STALE_REPLIES; end;
  alias q : units[reply_unit(choice)] do
    return q.outstanding & q.launched & (reply_sum(choice) | !q.block);
  end;
end;

function timeout_allowed(t : 0..TIMEOUT_CHOICES-1) : boolean;
begin
  if t = 0 then return true; end;
  alias q : units[t-1] do
    return running & q.outstanding & q.timer & !q.due & q.retries < RETRY_LIMIT & !offered(t-1);
  end;
end;

-- Without units: 0 nothing, 1 an empty request, 2 a block request, and 3 to
-- 5 the same with a result
function source_allowed(source : 0..SOURCE_CHOICES-1) : boolean;
begin
  if source = 0 then return true; end;
  if ROUNDS | !running then return false; end;
  if source % 3 != 0 & !may_offer() then return false; end;
  if source % 3 = 2 & !read_window_free() then return false; end;
  if source >= 3 & !isundefined(wb_offer.held) then return false; end;
  return true;
end;

-- Start: empty queues, every unit about to send its first request

ruleset first_block_0 : boolean; first_block_1 : boolean do
startstate "armed"
  running := true;
  undefine units;
  for u : unit_t do
    units[u].outstanding := false;
    units[u].launched := false;
    units[u].timer := false;
    units[u].retries := 0;
    units[u].due := false;
    units[u].head := 0;
    units[u].accepted := false;
    if TRANSMIT then
      for s : slot_t do
        units[u].blocks[s] := VACANT;
      end;
      units[u].words := 0;
      units[u].credits := SLOTS;
    else
      for s : slot_t do
        units[u].blocks[s] := HELD;
      end;
      units[u].words := SLOTS;
      units[u].credits := 0;
    end;
  end;
  units[0].next_block := first_block_0 & ROUNDS;
  units[1].next_block := first_block_1 & ROUNDS;

  undefine fill_at;
  undefine fill_open;
  undefine read_at;
  undefine read_out;
  zero_at := false;
  zero_out := false;
  undefine stage;
  undefine offers;
  offer_next := 0;
  undefine index_pipe;
  undefine rx_in;
  undefine rx_open;
  undefine rx_write;
  undefine results;
  for s : result_t do
    results[s].state := FREE;
  end;
  undefine wb_order;
  undefine wb_read;
  undefine wb_out;
  undefine wb_stage;
  undefine wb_offer;

  undefine top;
  top.result := false;
  top.room := true;
  top.waited := 0;
  top.tx_two := false;
  top.tx_this_two := false;
  top.wb_this := false;
  top.slot_cost := false;
  for k := 0 to 2 do
    top.select[k] := IDLE;
  end;

  undefine decided;
end;
end;

-- One clock edge

ruleset fill : 0..FILL_CHOICES-1; reply : 0..REPLY_CHOICES-1;
        tx : 0..TX_CHOICES-1; wb : 0..WB_CHOICES-1;
        timeout : 0..TIMEOUT_CHOICES-1; source : 0..SOURCE_CHOICES-1 do
rule "clock"
  tx_allowed(tx) & wb_allowed(tx, wb) &
  timeout_allowed(timeout) &
  fill_allowed(fill) &
  reply_allowed(reply) &
  source_allowed(source)
==>
begin
  -- Decisions from the current cycle
  decide(source);
  for u : unit_t do units[u].accepted := false; end;

  -- Output register loaded at this edge
  launch_requests();
  launch_results();
  check_port();

  -- Memories sample the ports of the cycle that ends here
  capture_stage();
  capture_wb_stage();
  if !isundefined(index_pipe[1]) then
    units[index_pipe[1]].words := units[index_pipe[1]].words + 1;
  end;
  undefine index_pipe[1];
  if !isundefined(index_pipe[0]) then
    index_pipe[1] := index_pipe[0];
    undefine index_pipe[0];
  end;
  block_queue_port();
  receive_port();

  -- Time-out, then the reply match, which wins over it
  if timeout > 0 then
    units[timeout-1].due := true;
    units[timeout-1].retries := units[timeout-1].retries + 1;
    units[timeout-1].timer := false;
  end;
  take_reply();

  -- Offers age and the top grants
  advance_offers();
  arbitrate(tx, wb);

  -- Schedules move on a cycle
  read_at[0] := read_at[1];
  undefine read_at[1];
  undefine wb_read;
  apply_decisions();
  undefine decided;

  -- Fill announced for two cycles ahead
  fill_at[0] := fill_at[1];
  fill_at[1] := fill_at[2];
  undefine fill_at[2];
  if !isundefined(fill_open) then
    fill_at[2].unit := fill_open;
    fill_at[2].beat := 1;
    undefine fill_open;
  elsif fill > 0 then
    fill_at[2].unit := fill - 1;
    fill_at[2].beat := 0;
    fill_open := fill - 1;
    units[fill-1].credits := units[fill-1].credits - 1;
  end;

  tidy();

  -- Reply beat in the input register
  undefine rx_in;
  if reply = 1 then
    rx_in.unit := 0;
    rx_in.first := false;
    rx_in.sum := true;
    rx_in.current := false;
  elsif reply >= 2 then
    rx_in.unit := reply_unit(reply);
    rx_in.first := true;
    rx_in.sum := reply_sum(reply);
    rx_in.current := reply_current(reply);
    if rx_in.current then
      rx_in.next_block := reply_next_block(reply);
    end;
  end;
end;
end;

-- Room behind write-back comes back as the ring drains, at any time
rule "write-back room returns"
  WB_CHOICES > 1 & !top.room
==>
begin
  top.room := true;
end;

-- The engine stops between two edges. The slice makes no new offer after
-- it, and the top goes on granting every offer it holds.
rule "cfg_run falls"
  STOP & running
==>
var kept : array [entry_t] of offer_t;
    count : 0..OFFER_ENTRIES;
begin
  running := false;
  if !SLICE_KEEPS_OFFERS then
    undefine kept;
    count := 0;
    for i : entry_t do
      if !isundefined(offers[i].unit) & offers[i].granted then
        kept[count] := offers[i];
        count := count + 1;
      end;
    end;
    offers := kept;
    if !isundefined(wb_offer.held) & !wb_offer.granted then
      undefine wb_offer;
    end;
  end;
  if !TOP_KEEPS_OFFERS then
    undefine top.single;
    top.result := false;
    undefine top.age;
    top.waited := 0;
  end;
end;

-- Checks

liveness "unit 0 keeps completing rounds" !PROGRESS | units[0].accepted;
liveness "unit 1 keeps completing rounds" !PROGRESS | units[1].accepted;
liveness "a stopped slice sends every offer it holds"
  running | slice_empty() & !tx_offer_held() & !top.result;

-- A cover whose part of the pipeline a run leaves out holds there trivially.

cover "both result slots wait for write-back"
  !WRITE_BACK | forall s : result_t do results[s].state = WAITING | results[s].state = READING end;

cover "a fill is announced behind a planned read"
  !TRANSMIT | !ROUNDS | !isundefined(read_at[1].unit) & !isundefined(fill_at[2].unit);

cover "reply matched while its retransmission is offered"
  RETRY_LIMIT = 0 | reply_matches() & offered(rx_in.unit) & units[rx_in.unit].retries > 0;

cover "a slot is read after its pop"
  !TRANSMIT | RETRY_LIMIT = 0 | !isundefined(read_at[0].unit) & units[read_at[0].unit].blocks[read_at[0].slot] = VACANT;

cover "stale reply while a result of its unit waits"
  !STALE_REPLIES | !WRITE_BACK | !isundefined(rx_in.unit) & rx_in.first & !rx_in.current &
  exists s : result_t do
    results[s].state = WAITING & results[s].unit = rx_in.unit
  end;

cover "an offer waits while the last packet is still leaving"
  !TRANSMIT | exists i : entry_t do !isundefined(offers[i].unit) & !offers[i].granted end &
              exists i : entry_t do !isundefined(offers[i].unit) & offers[i].granted end;

cover "both streams granted onto the port two edges apart"
  WB_CHOICES = 1 |
  exists k : 0..2 do top.select[k] = REQUEST end & exists k : 0..2 do top.select[k] = RESULT end;

cover "write-back granted beside another slice's two-beat packet"
  WB_CHOICES = 1 | TX_CHOICES < 3 | top.wb_this & top.tx_two & !top.tx_this_two;

cover "a write-back offer reaches its age while transmit offers are held"
  WB_CHOICES = 1 | top.result & top.age >= WB_AGE & tx_offer_held();

cover "cfg_run falls while an offer waits behind a packet still leaving"
  !STOP | !running &
  exists i : entry_t do !isundefined(offers[i].unit) & !offers[i].granted end &
  exists i : entry_t do !isundefined(offers[i].unit) & offers[i].granted end;
