-- Hold-and-release protocol of the last-look matcher slice, one message at a time

-- Every quote is one lot at one price inside the order's limit, so rank is arrival order.

const
  NUM_LPS: 3;
  NUM_IDS: 2;
  IN_FLIGHT: 2;
  DEPTH: 2;
  GEN_WRAP: 2;
  MAX_LOTS: 1;
  ORDER_QTY: 2;
  SWEEP_FILLS: 2;
  EXCLUDE_SLOTS: 2;
  MAX_ARRIVAL: 4;
  MAX_HELD: 4;

type
  lp_t: scalarset(NUM_LPS);
  id_t: scalarset(NUM_IDS);
  flight_t: scalarset(IN_FLIGHT);
  position_t: 0..DEPTH-1;
  search_t: 0..DEPTH;
  arrival_t: 0..MAX_ARRIVAL;
  lots_t: 0..MAX_LOTS;
  order_lots_t: 0..ORDER_QTY;
  generation_t: 0..GEN_WRAP-1;

  entry_t: record
    valid: boolean;
    restored: boolean;
    arrival: arrival_t;
    lots: lots_t;
    lp: lp_t;
    open_count: 0..NUM_IDS;
  end;

  pending_t: record
    open: boolean;
    due: boolean;
    generation: generation_t;
    lp: lp_t;
    arrival: arrival_t;
    lots: lots_t;
  end;

  response_t: record
    valid: boolean;
    id: id_t;
    generation: generation_t;
    lp: lp_t;
    accept: boolean;
    current: boolean;
  end;

  context_t: record
    active: boolean;
    sweeping: boolean;
    cancelled: boolean;
    remaining: order_lots_t;
    fills: 0..SWEEP_FILLS;
    open_count: 0..NUM_IDS;
    excluded: array [lp_t] of boolean;
    exclude_count: 0..EXCLUDE_SLOTS;
  end;

var
  window: array [position_t] of entry_t;
  pending: array [id_t] of pending_t;
  responses: array [flight_t] of response_t;
  context: context_t;

  -- ghost state, for the checks only
  committed: order_lots_t;
  unfilled: order_lots_t;
  held: array [lp_t] of 0..MAX_HELD;
  rejected_by: array [lp_t] of boolean;

-- Ranking and search

function find_key(a: arrival_t): search_t;
var found: search_t;
begin
  found := DEPTH;
  for k: position_t do
    if found = DEPTH & window[k].valid & window[k].arrival = a then
      found := k;
    end;
  end;
  return found;
end;

function find_live(l: lp_t): search_t;
var found: search_t;
begin
  found := DEPTH;
  for k: position_t do
    if found = DEPTH & window[k].valid & !window[k].restored & window[k].lp = l then
      found := k;
    end;
  end;
  return found;
end;

function find_restored(l: lp_t): search_t;
var found: search_t;
begin
  found := DEPTH;
  for k: position_t do
    if found = DEPTH & window[k].valid & window[k].restored & window[k].lp = l then
      found := k;
    end;
  end;
  return found;
end;

function best_eligible(): search_t;
var found: search_t;
begin
  found := DEPTH;
  for k: position_t do
    if found = DEPTH & window[k].valid & window[k].lots > 0 & !context.excluded[window[k].lp] then
      found := k;
    end;
  end;
  return found;
end;

function can_fill(): boolean;
begin
  return context.active & context.sweeping & context.remaining > 0
         & context.fills < SWEEP_FILLS & best_eligible() < DEPTH;
end;

-- Totals for the checks

function window_lots(l: lp_t): 0..MAX_HELD;
var total: 0..MAX_HELD;
begin
  total := 0;
  for k: position_t do
    if window[k].valid & window[k].lp = l then
      total := total + window[k].lots;
    end;
  end;
  return total;
end;

function reserved_lots(l: lp_t): 0..MAX_HELD;
var total: 0..MAX_HELD;
begin
  total := 0;
  for i: id_t do
    if pending[i].open & pending[i].lp = l then
      total := total + pending[i].lots;
    end;
  end;
  return total;
end;

function order_reserved(): 0..MAX_HELD;
var total: 0..MAX_HELD;
begin
  total := 0;
  for i: id_t do
    if pending[i].open then
      total := total + pending[i].lots;
    end;
  end;
  return total;
end;

function open_records(): 0..NUM_IDS;
var count: 0..NUM_IDS;
begin
  count := 0;
  for i: id_t do
    if pending[i].open then
      count := count + 1;
    end;
  end;
  return count;
end;

function open_with_key(k: position_t): 0..NUM_IDS;
var count: 0..NUM_IDS;
begin
  count := 0;
  for i: id_t do
    if pending[i].open & pending[i].arrival = window[k].arrival then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Window changes

procedure clear_entry(k: position_t);
begin
  window[k].valid := false;
  undefine window[k].restored;
  undefine window[k].arrival;
  undefine window[k].lots;
  undefine window[k].lp;
  undefine window[k].open_count;
end;

procedure delete_at(position: position_t);
begin
  for k: position_t do
    if k >= position & k < DEPTH - 1 then
      window[k] := window[k + 1];
    end;
  end;
  clear_entry(DEPTH - 1);
end;

-- The entry goes in at its rank. A full window drops it when it ranks last (QUOTE_REJECT or
-- RETURN_DROPPED), and otherwise evicts the tail (EVICT).
procedure insert(e: entry_t);
var position: search_t;
begin
  position := DEPTH;
  for k: position_t do
    if position = DEPTH & (!window[k].valid | e.arrival < window[k].arrival) then
      position := k;
    end;
  end;

  if position < DEPTH then
    if window[DEPTH - 1].valid then
      held[window[DEPTH - 1].lp] := held[window[DEPTH - 1].lp] - window[DEPTH - 1].lots;
    end;
    for k := DEPTH - 1 to 1 by -1 do
      if k > position then
        window[k] := window[k - 1];
      end;
    end;
    window[position] := e;
    held[e.lp] := held[e.lp] + e.lots;
  end;
end;

-- Arrival numbers are renumbered densely, keeping their order, so that the state space stays
-- finite although the arrival counter never stops.
procedure compress_arrivals();
var
  used: array [arrival_t] of boolean;
  rank: array [arrival_t] of arrival_t;
  count: 0..MAX_ARRIVAL + 1;
begin
  for v: arrival_t do
    used[v] := false;
  end;
  for k: position_t do
    if window[k].valid then
      used[window[k].arrival] := true;
    end;
  end;
  for i: id_t do
    if pending[i].open then
      used[pending[i].arrival] := true;
    end;
  end;

  count := 0;
  for v: arrival_t do
    rank[v] := count;
    if used[v] then
      count := count + 1;
    end;
  end;

  for k: position_t do
    if window[k].valid then
      window[k].arrival := rank[window[k].arrival];
    end;
  end;
  for i: id_t do
    if pending[i].open then
      pending[i].arrival := rank[pending[i].arrival];
    end;
  end;
end;

function next_arrival(): arrival_t;
var top: arrival_t;
begin
  top := 0;
  for k: position_t do
    if window[k].valid & window[k].arrival >= top then
      top := window[k].arrival + 1;
    end;
  end;
  for i: id_t do
    if pending[i].open & pending[i].arrival >= top then
      top := pending[i].arrival + 1;
    end;
  end;
  return top;
end;

-- Order end and records

procedure end_order();
begin
  assert context.active "an order ended twice";
  unfilled := unfilled + context.remaining;
  assert committed + unfilled = ORDER_QTY "order lots lost or made at the order's end";

  context.active := false;
  undefine context.sweeping;
  undefine context.cancelled;
  undefine context.remaining;
  undefine context.fills;
  undefine context.open_count;
  undefine context.excluded;
  undefine context.exclude_count;
  undefine committed;
  undefine unfilled;
  undefine rejected_by;
end;

procedure check_end();
begin
  if context.active & !context.sweeping & context.open_count = 0 then
    end_order();
  end;
end;

procedure close_record(i: id_t);
begin
  pending[i].open := false;
  pending[i].due := false;
  undefine pending[i].lp;
  undefine pending[i].arrival;
  undefine pending[i].lots;
  for f: flight_t do
    if responses[f].valid & responses[f].id = i then
      responses[f].current := false;
    end;
  end;
end;

procedure clear_response(f: flight_t);
begin
  responses[f].valid := false;
  undefine responses[f].id;
  undefine responses[f].generation;
  undefine responses[f].lp;
  undefine responses[f].accept;
  undefine responses[f].current;
end;

-- Accept

procedure commit(i: id_t);
var
  r: pending_t;
  position: search_t;
begin
  assert context.active "accept for an order that has ended";
  r := pending[i];
  close_record(i);
  held[r.lp] := held[r.lp] - r.lots;
  committed := committed + r.lots;

  position := find_key(r.arrival);
  if position < DEPTH then
    if !window[position].restored then
      window[position].open_count := window[position].open_count - 1;
      if window[position].open_count = 0 & window[position].lots = 0 then
        delete_at(position);
      end;
    end;
  end;
  compress_arrivals();

  context.open_count := context.open_count - 1;
  check_end();
end;

-- Reject or timeout

procedure return_lots(i: id_t);
var
  r: pending_t;
  position: search_t;
  e: entry_t;
begin
  assert context.active "return for an order that has ended";
  r := pending[i];
  close_record(i);
  held[r.lp] := held[r.lp] - r.lots;

  -- back to its own entry, else a restored entry at the same rank
  position := find_key(r.arrival);
  if position < DEPTH then
    window[position].lots := window[position].lots + r.lots;
    held[r.lp] := held[r.lp] + r.lots;
    if !window[position].restored then
      window[position].open_count := window[position].open_count - 1;
    end;
  else
    e.valid := true;
    e.restored := true;
    e.arrival := r.arrival;
    e.lots := r.lots;
    e.lp := r.lp;
    e.open_count := 0;
    insert(e);
  end;
  compress_arrivals();

  -- rematch the remainder
  context.open_count := context.open_count - 1;
  rejected_by[r.lp] := true;
  if context.cancelled then
    unfilled := unfilled + r.lots;
  else
    if !context.excluded[r.lp] then
      context.excluded[r.lp] := true;
      context.exclude_count := context.exclude_count + 1;
    end;
    if context.exclude_count = EXCLUDE_SLOTS then
      -- The last place of the excluded list is taken, so the remainder is cancelled and a
      -- running sweep stops at once.
      context.cancelled := true;
      unfilled := unfilled + context.remaining + r.lots;
      context.remaining := 0;
      context.sweeping := false;
      undefine context.fills;
    else
      context.remaining := context.remaining + r.lots;
      context.sweeping := true;
      context.fills := 0;
    end;
  end;
  check_end();
end;

startstate
begin
  for k: position_t do
    clear_entry(k);
  end;
  for i: id_t do
    pending[i].open := false;
    pending[i].due := false;
    pending[i].generation := 0;
    undefine pending[i].lp;
      undefine pending[i].arrival;
    undefine pending[i].lots;
  end;
  for f: flight_t do
    clear_response(f);
  end;
  undefine context;
  context.active := false;
  undefine committed;
  undefine unfilled;
  undefine rejected_by;
  for l: lp_t do
    held[l] := 0;
  end;
end;

-- Taker order

rule "order arrives"
  !context.active
==>
begin
  context.active := true;
  context.sweeping := true;
  context.cancelled := false;
  context.remaining := ORDER_QTY;
  context.fills := 0;
  context.open_count := 0;
  for l: lp_t do
    context.excluded[l] := false;
    rejected_by[l] := false;
  end;
  context.exclude_count := 0;
  committed := 0;
  unfilled := 0;
end;

ruleset i: id_t do
  rule "provisional fill"
    can_fill() & !pending[i].open
  ==>
  var
    position: search_t;
    take: lots_t;
  begin
    position := best_eligible();
    assert !rejected_by[window[position].lp] "fill to an LP that rejected or timed out on this order";

    if context.remaining < window[position].lots then
      take := context.remaining;
    else
      take := window[position].lots;
    end;

    -- reserve
    pending[i].open := true;
    pending[i].due := false;
    pending[i].generation := (pending[i].generation + 1) % GEN_WRAP;
    pending[i].lp := window[position].lp;
    pending[i].arrival := window[position].arrival;
    pending[i].lots := take;

    -- A response still in flight with the new tag would alias the new record. The 16-bit
    -- generation makes this impossible in the slice, so such responses are taken as lost.
    for f: flight_t do
      if responses[f].valid & responses[f].id = i & responses[f].generation = pending[i].generation then
        clear_response(f);
      end;
    end;

    window[position].lots := window[position].lots - take;
    if window[position].restored then
      if window[position].lots = 0 then
        delete_at(position);
      end;
    else
      window[position].open_count := window[position].open_count + 1;
    end;

    context.remaining := context.remaining - take;
    context.fills := context.fills + 1;
    context.open_count := context.open_count + 1;
  end;
end;

rule "sweep ends"
  context.active & context.sweeping & !can_fill()
==>
begin
  context.sweeping := false;
  undefine context.fills;
  check_end();
end;

-- LP responses, which can be late, duplicated, reordered or sent by the wrong LP

ruleset i: id_t; f: flight_t; accept: boolean do
  rule "LP responds"
    pending[i].open & !responses[f].valid
  ==>
  begin
    responses[f].valid := true;
    responses[f].id := i;
    responses[f].generation := pending[i].generation;
    responses[f].lp := pending[i].lp;
    responses[f].accept := accept;
    responses[f].current := true;
  end;
end;

ruleset i: id_t; f: flight_t; l: lp_t do
  rule "another LP answers the tag"
    pending[i].open & !responses[f].valid & pending[i].lp != l
  ==>
  begin
    responses[f].valid := true;
    responses[f].id := i;
    responses[f].generation := pending[i].generation;
    responses[f].lp := l;
    responses[f].accept := true;
    responses[f].current := false;
  end;
end;

ruleset f: flight_t do
  rule "response arrives"
    responses[f].valid
  ==>
  var
    m: response_t;
  begin
    m := responses[f];
    clear_response(f);
    if !pending[m.id].open | pending[m.id].generation != m.generation | pending[m.id].lp != m.lp then
      -- stale: counted and reported, nothing else
      assert !m.current "a current response was taken as stale";
    else
      assert m.current "a stale response matched an open record";
      if m.accept then
        commit(m.id);
      else
        return_lots(m.id);
      end;
    end;
  end;
end;

-- Timeouts

ruleset i: id_t do
  rule "deadline passes"
    pending[i].open & !pending[i].due
  ==>
  begin
    pending[i].due := true;
  end;

  rule "timeout granted"
    pending[i].due
  ==>
  begin
    assert pending[i].open "timeout granted for a free id";
    return_lots(i);
  end;
end;

-- Quote updates

ruleset l: lp_t; q: 1..MAX_LOTS do
  rule "quote set"
    true
  ==>
  var
    position: search_t;
    e: entry_t;
  begin
    position := find_live(l);
    if position < DEPTH then
      held[l] := held[l] - window[position].lots;
      delete_at(position);
    end;
    compress_arrivals();

    e.valid := true;
    e.restored := false;
    e.arrival := next_arrival();
    e.lots := q;
    e.lp := l;
    e.open_count := 0;
    insert(e);
    compress_arrivals();
  end;
end;

ruleset l: lp_t do
  rule "quote pull"
    true
  ==>
  var
    position: search_t;
  begin
    position := find_live(l);
    if position = DEPTH then
      position := find_restored(l);
    end;
    if position < DEPTH then
      held[l] := held[l] - window[position].lots;
      delete_at(position);
    end;
    compress_arrivals();
  end;
end;

-- Checks

invariant "order lots conserved"
  context.active -> ORDER_QTY = context.remaining + order_reserved() + committed + unfilled;

invariant "quote lots conserved"
  forall l: lp_t do held[l] = window_lots(l) + reserved_lots(l) end;

invariant "each open record is counted by its live entry"
  forall k: position_t do
    (window[k].valid & !window[k].restored) -> window[k].open_count = open_with_key(k)
  end;

invariant "the context counts its open records"
  context.active -> context.open_count = open_records();

invariant "open records belong to the active order"
  forall i: id_t do pending[i].open -> context.active end;

invariant "window ranked, keys unique, compact"
  forall k: position_t do
    (k < DEPTH - 1 & window[k + 1].valid) ->
      (window[k].valid & window[k].arrival < window[k + 1].arrival)
  end;

invariant "one live entry per LP"
  forall k: position_t do forall j: position_t do
    (k < j & window[k].valid & window[j].valid & !window[k].restored & !window[j].restored)
      -> window[k].lp != window[j].lp
  end end;

invariant "an emptied live entry has open records"
  forall k: position_t do
    (window[k].valid & !window[k].restored & window[k].lots = 0) -> window[k].open_count > 0
  end;

invariant "excluded list follows the returns"
  (context.active & !context.cancelled) -> forall l: lp_t do context.excluded[l] = rejected_by[l] end;

invariant "a cancelled order sweeps no more"
  (context.active & context.cancelled) -> (!context.sweeping & context.remaining = 0);

liveness "every order can end"
  !context.active;
