-- Event pipeline of the last-look matcher slice, one two-cycle slot per step

-- Each step is one slot. The event granted in the slot before runs its phase A and phase B, the
-- timer does one wheel access, and the arbiter's grant for the next slot is taken from the state
-- as it was before this slot's changes, as the grant registers are loaded at the end of phase A.

const
  NUM_LPS: 3;
  NUM_IDS: 2;
  IN_FLIGHT: 1;
  GEN_WRAP: 2;
  ORDER_QTY: 2;
  SWEEP_FILLS: 2;
  EXCLUDE_SLOTS: 2;
  FINE_SLOTS: 2;
  COARSE_SLOTS: 3;
  TICKS: 6;
  MAX_HOLD: 3;
  MAX_LAG: 2;
  QUEUE_DEPTH: 2;

type
  lp_t: 0..NUM_LPS-1;
  id_t: scalarset(NUM_IDS);
  flight_t: scalarset(IN_FLIGHT);
  generation_t: 0..GEN_WRAP-1;
  tick_t: 0..TICKS-1;
  fine_t: 0..FINE_SLOTS-1;
  coarse_t: 0..COARSE_SLOTS-1;
  hold_t: 0..MAX_HOLD;
  lots_t: 0..ORDER_QTY;
  queue_index_t: 0..QUEUE_DEPTH-1;

  pending_t: record
    generation: generation_t;
    lp: lp_t;
  end;

  context_t: record
    active: boolean;
    remaining: lots_t;
    open_count: 0..NUM_IDS;
    excluded: array [lp_t] of boolean;
    exclude_count: 0..EXCLUDE_SLOTS;
  end;

  sweep_t: record
    running: boolean;
    fills: 0..SWEEP_FILLS;
    copy: context_t;
  end;

  pending_write_t: record
    valid: boolean;
    id: id_t;
    data: pending_t;
  end;

  context_write_t: record
    valid: boolean;
    data: context_t;
  end;

  response_t: record
    valid: boolean;
    id: id_t;
    generation: generation_t;
    lp: lp_t;
    accept: boolean;
    current: boolean;
  end;

  event_t: enum { IDLE, FILL, NEW_ORDER, RESPONSE, TIMEOUT };

  grant_t: record
    event: event_t;
    id: id_t;
    flight: flight_t;
  end;

  queue_entry_t: record
    valid: boolean;
    id: id_t;
  end;

var
  -- memories and their held writes
  pending_memory: array [id_t] of pending_t;
  pending_write: pending_write_t;
  context_memory: context_t;
  context_write: context_write_t;

  -- flip-flops
  sweep: sweep_t;
  live: array [id_t] of boolean;
  claimed: array [id_t] of boolean;
  due: array [id_t] of boolean;
  deadline: array [id_t] of tick_t;
  window: array [lp_t] of 0..1;
  grant: grant_t;

  -- timer
  next_tick: tick_t;
  lag: 0..MAX_LAG;
  fine_wheel: array [fine_t] of array [id_t] of boolean;
  coarse_wheel: array [coarse_t] of array [id_t] of boolean;
  queue: array [queue_index_t] of queue_entry_t;
  cascade_busy: boolean;
  cascade_word: array [id_t] of boolean;
  cascade_pointer: fine_t;
  cascaded: coarse_t;

  -- LP responses in flight
  responses: array [flight_t] of response_t;

  -- ghost state, for the checks only
  pending_shadow: array [id_t] of pending_t;
  context_shadow: context_t;
  countdown: array [id_t] of tick_t;
  expired: array [id_t] of boolean;
  committed: lots_t;
  unfilled: lots_t;
  rejected_by: array [lp_t] of boolean;

-- Memory reads with forwarding of the held write

function read_pending(i: id_t): pending_t;
begin
  if pending_write.valid & pending_write.id = i then
    return pending_write.data;
  end;
  return pending_memory[i];
end;

function read_context(): context_t;
begin
  if context_write.valid then
    return context_write.data;
  end;
  return context_memory;
end;

procedure retire_writes();
begin
  if pending_write.valid then
    pending_memory[pending_write.id] := pending_write.data;
  end;
  pending_write.valid := false;
  undefine pending_write.id;
  undefine pending_write.data;

  if context_write.valid then
    context_memory := context_write.data;
  end;
  context_write.valid := false;
  undefine context_write.data;
end;

procedure write_pending(i: id_t; p: pending_t);
begin
  pending_write.valid := true;
  pending_write.id := i;
  pending_write.data := p;
  pending_shadow[i] := p;
end;

procedure write_context(c: context_t);
begin
  context_write.valid := true;
  context_write.data := c;
  context_shadow := c;
end;

function same_context(a: context_t; b: context_t): boolean;
begin
  if !a.active | !b.active then
    return a.active = b.active;
  end;
  return a.remaining = b.remaining & a.open_count = b.open_count & a.exclude_count = b.exclude_count
         & forall l: lp_t do a.excluded[l] = b.excluded[l] end;
end;

-- Ticks and counts

function coarse_of(t: tick_t): coarse_t;
begin
  return t / FINE_SLOTS;
end;

function fine_of(t: tick_t): fine_t;
begin
  return t % FINE_SLOTS;
end;

function target_tick(): tick_t;
begin
  return (next_tick + TICKS - 1 + lag) % TICKS;
end;

function queue_count(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for q: queue_index_t do
    if queue[q].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function live_count(): 0..NUM_IDS;
var count: 0..NUM_IDS;
begin
  count := 0;
  for i: id_t do
    if live[i] then
      count := count + 1;
    end;
  end;
  return count;
end;

function reserved_from(l: lp_t): 0..NUM_IDS;
var count: 0..NUM_IDS;
begin
  count := 0;
  for i: id_t do
    if live[i] & pending_shadow[i].lp = l then
      count := count + 1;
    end;
  end;
  return count;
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

procedure clear_grant();
begin
  grant.event := IDLE;
  undefine grant.id;
  undefine grant.flight;
end;

-- Order end and sweep table

procedure end_sweep();
begin
  sweep.running := false;
  undefine sweep.fills;
  undefine sweep.copy;
end;

procedure end_order(c: context_t);
var closed: context_t;
begin
  unfilled := unfilled + c.remaining;
  assert committed + unfilled = ORDER_QTY "order lots lost or made at the order's end";
  undefine closed;
  closed.active := false;
  write_context(closed);
  undefine committed;
  undefine unfilled;
  undefine rejected_by;
end;

procedure close_id(i: id_t);
begin
  live[i] := false;
  due[i] := false;
  expired[i] := false;
  undefine countdown[i];
  undefine deadline[i];
  for f: flight_t do
    if responses[f].valid & responses[f].id = i then
      responses[f].current := false;
    end;
  end;
end;

-- Fill, phase A and phase B

-- The hold windows are set while the slice is idle. The three LPs hold for no tick, for the
-- longest window and for one tick, and the best-ranked LP with a lot is always LP 0, then 1, then 2.
function hold_of(l: lp_t): hold_t;
begin
  switch l
  case 0:
    return 0;
  case 1:
    return MAX_HOLD;
  else
    return 1;
  end;
end;

procedure run_fill(i: id_t; new_order: boolean);
var
  c: context_t;
  seen: pending_t;
  p: pending_t;
  best: 0..NUM_LPS;
  queued: boolean;
begin
  seen := read_pending(i);
  retire_writes();

  -- Every LP quotes one lot again by the time a new order arrives.
  if new_order then
    for l: lp_t do
      window[l] := 1;
    end;
    c.active := true;
    c.remaining := ORDER_QTY;
    c.open_count := 0;
    for l: lp_t do
      c.excluded[l] := false;
      rejected_by[l] := false;
    end;
    c.exclude_count := 0;
    committed := 0;
    unfilled := 0;
    sweep.running := true;
    sweep.fills := 0;
    sweep.copy := c;
    context_shadow := c;
  end;

  -- squashed behind the end of its own sweep
  if !sweep.running then
    claimed[i] := false;
    return;
  end;

  c := sweep.copy;
  best := NUM_LPS;
  for l: lp_t do
    if best = NUM_LPS & window[l] = 1 & !c.excluded[l] then
      best := l;
    end;
  end;

  if c.remaining = 0 | sweep.fills = SWEEP_FILLS | best = NUM_LPS then
    claimed[i] := false;
    end_sweep();
    if c.open_count = 0 then
      end_order(c);
    else
      write_context(c);
    end;
    return;
  end;

  assert seen = pending_shadow[i] "a fill read a stale record";
  assert !rejected_by[best] "fill to an LP that rejected or timed out on this order";

  p.generation := (seen.generation + 1) % GEN_WRAP;
  p.lp := best;
  write_pending(i, p);

  -- A response still in flight with the new tag would alias the new record. The 16-bit
  -- generation makes this impossible in the slice, so such responses are taken as lost, here
  -- and when the arbiter takes one in this same slot.
  for f: flight_t do
    if responses[f].valid & responses[f].id = i & responses[f].generation = p.generation then
      clear_response(f);
    end;
  end;

  window[best] := 0;
  claimed[i] := false;
  live[i] := true;
  due[i] := false;
  expired[i] := false;
  deadline[i] := (target_tick() + hold_of(best) + 1) % TICKS;
  countdown[i] := lag + hold_of(best);
  queued := false;
  for q: queue_index_t do
    if !queued & !queue[q].valid then
      queue[q].valid := true;
      queue[q].id := i;
      queued := true;
    end;
  end;
  assert queued "the insert queue overflowed";

  c.remaining := c.remaining - 1;
  c.open_count := c.open_count + 1;
  sweep.fills := sweep.fills + 1;
  sweep.copy := c;
  write_context(c);
end;

-- Reject or timeout, after the record has been closed

procedure return_lots(p: pending_t; c: context_t);
var n: context_t;
begin
  n := c;
  window[p.lp] := window[p.lp] + 1;
  n.open_count := n.open_count - 1;
  rejected_by[p.lp] := true;

  if n.exclude_count = EXCLUDE_SLOTS then
    unfilled := unfilled + 1;
  else
    if !n.excluded[p.lp] then
      n.excluded[p.lp] := true;
      n.exclude_count := n.exclude_count + 1;
    end;
    if n.exclude_count = EXCLUDE_SLOTS then
      unfilled := unfilled + n.remaining + 1;
      n.remaining := 0;
      if sweep.running then
        end_sweep();
      end;
    else
      n.remaining := n.remaining + 1;
      sweep.running := true;
      sweep.fills := 0;
    end;
  end;

  if !sweep.running & n.open_count = 0 then
    end_order(n);
  else
    write_context(n);
    if sweep.running then
      sweep.copy := n;
    end;
  end;
end;

-- Accept, reject or stale response

procedure run_response(f: flight_t);
var
  m: response_t;
  seen: pending_t;
  c: context_t;
begin
  -- dropped as an alias after the arbiter took it
  if !responses[f].valid then
    retire_writes();
    return;
  end;
  m := responses[f];
  clear_response(f);

  seen := read_pending(m.id);
  c := read_context();
  retire_writes();

  assert seen = pending_shadow[m.id] "a response read a stale record";
  if !live[m.id] | seen.generation != m.generation | seen.lp != m.lp then
    -- stale: counted and reported, nothing else
    assert !m.current "a current response was taken as stale";
    return;
  end;
  assert m.current "a stale response matched an open record";
  assert same_context(c, context_shadow) "a response read a stale context";

  close_id(m.id);
  if m.accept then
    committed := committed + 1;
    c.open_count := c.open_count - 1;
    if !sweep.running & c.open_count = 0 then
      end_order(c);
    else
      write_context(c);
      if sweep.running then
        sweep.copy := c;
      end;
    end;
  else
    return_lots(seen, c);
  end;
end;

procedure run_timeout(i: id_t);
var
  seen: pending_t;
  c: context_t;
begin
  seen := read_pending(i);
  c := read_context();
  retire_writes();

  -- closed by a response in the slot before: no event
  if !due[i] then
    return;
  end;

  assert live[i] & expired[i] "a queued timeout hit a reused or closed id";
  assert seen = pending_shadow[i] "a timeout read a stale record";
  assert same_context(c, context_shadow) "a timeout read a stale context";
  close_id(i);
  return_lots(seen, c);
end;

-- Timer, one wheel access a slot

function queued_for_fine(f: fine_t): boolean;
var found: boolean;
begin
  found := false;
  for q: queue_index_t do
    if queue[q].valid then
      if live[queue[q].id] then
        if fine_of(deadline[queue[q].id]) = f then
          found := true;
        end;
      end;
    end;
  end;
  return found;
end;

-- Every tick is renumbered so that the next tick falls in coarse period 0. Whole periods are
-- taken off, so the wheels keep their layout and the state space stays small.
procedure rotate_time();
var
  k: coarse_t;
  rotated: array [coarse_t] of array [id_t] of boolean;
begin
  k := coarse_of(next_tick);
  if k = 0 then
    return;
  end;
  next_tick := next_tick - k * FINE_SLOTS;
  for i: id_t do
    if live[i] then
      deadline[i] := (deadline[i] + TICKS - k * FINE_SLOTS) % TICKS;
    end;
  end;
  for c: coarse_t do
    rotated[c] := coarse_wheel[(c + k) % COARSE_SLOTS];
  end;
  coarse_wheel := rotated;
  cascaded := (cascaded + COARSE_SLOTS - k) % COARSE_SLOTS;
end;

procedure expire();
var
  t: tick_t;
  f: fine_t;
begin
  t := next_tick;
  f := fine_of(t);
  for i: id_t do
    if fine_wheel[f][i] then
      fine_wheel[f][i] := false;
      if live[i] & !due[i] then
        if deadline[i] = t then
          assert countdown[i] = 0 "a timeout came due early";
          due[i] := true;
          expired[i] := true;
          undefine countdown[i];
        elsif deadline[i] = (t + FINE_SLOTS) % TICKS then
          fine_wheel[f][i] := true;
        end;
      end;
    end;
  end;

  for i: id_t do
    if live[i] & !due[i] then
      assert countdown[i] > 0 "a deadline passed without its timeout";
      countdown[i] := countdown[i] - 1;
    end;
  end;

  next_tick := (t + 1) % TICKS;
  lag := lag - 1;
  rotate_time();
end;

-- The period to cascade is kept in its own register (one after the last one cascaded), so a
-- period whose ticks were all processed before its successor's cascade began is not skipped.
procedure start_cascade();
var c: coarse_t;
begin
  c := (cascaded + 1) % COARSE_SLOTS;
  for i: id_t do
    cascade_word[i] := false;
    if coarse_wheel[c][i] & live[i] then
      if coarse_of(deadline[i]) = c then
        cascade_word[i] := true;
      end;
    end;
    coarse_wheel[c][i] := false;
  end;
  cascade_busy := true;
  cascade_pointer := 0;
end;

procedure step_cascade();
begin
  for i: id_t do
    if cascade_word[i] & live[i] then
      if fine_of(deadline[i]) = cascade_pointer then
        fine_wheel[cascade_pointer][i] := true;
      end;
    end;
  end;
  if cascade_pointer = FINE_SLOTS - 1 then
    cascade_busy := false;
    cascaded := (cascaded + 1) % COARSE_SLOTS;
    undefine cascade_word;
    undefine cascade_pointer;
  else
    cascade_pointer := cascade_pointer + 1;
  end;
end;

procedure drain_insert();
var
  i: id_t;
  c: coarse_t;
begin
  -- The target wheel is chosen now, against the next tick, not when the insert was queued.
  -- Inserts of ids closed meanwhile are dropped, because every wheel read ignores them anyway.
  i := queue[0].id;
  if live[i] then
    c := coarse_of(deadline[i]);
    if c = coarse_of(next_tick) | c = (coarse_of(next_tick) + 1) % COARSE_SLOTS then
      fine_wheel[fine_of(deadline[i])][i] := true;
    else
      coarse_wheel[c][i] := true;
    end;
  end;
  for q: queue_index_t do
    if q < QUEUE_DEPTH - 1 then
      queue[q] := queue[q + 1];
    end;
  end;
  queue[QUEUE_DEPTH - 1].valid := false;
  undefine queue[QUEUE_DEPTH - 1].id;
end;

procedure timer_step();
begin
  if lag > 0 & !queued_for_fine(fine_of(next_tick))
     & (fine_of(next_tick) != 0 | cascaded = coarse_of(next_tick)) then
    expire();
  elsif cascade_busy then
    step_cascade();
  elsif cascaded != (coarse_of(next_tick) + 1) % COARSE_SLOTS then
    start_cascade();
  elsif queue[0].valid then
    drain_insert();
  end;
end;

-- One slot

procedure run_slot();
begin
  switch grant.event
  case FILL:
    run_fill(grant.id, false);
  case NEW_ORDER:
    run_fill(grant.id, true);
  case RESPONSE:
    run_response(grant.flight);
  case TIMEOUT:
    run_timeout(grant.id);
  else
    retire_writes();
  end;
  timer_step();
end;

-- Grant conditions, taken before the slot's changes

function fill_in_flight(): 0..1;
begin
  if grant.event = FILL | grant.event = NEW_ORDER then
    return 1;
  end;
  return 0;
end;

function can_grant_fill(i: id_t): boolean;
begin
  return !live[i] & !claimed[i]
         & queue_count() + fill_in_flight() + 1 <= QUEUE_DEPTH
         & (lag = 0 | coarse_of(target_tick()) = coarse_of(next_tick));
end;

startstate
begin
  for i: id_t do
    pending_memory[i].generation := 0;
    pending_memory[i].lp := 0;
    pending_shadow[i] := pending_memory[i];
    live[i] := false;
    claimed[i] := false;
    due[i] := false;
    expired[i] := false;
    undefine deadline[i];
    undefine countdown[i];
  end;
  pending_write.valid := false;
  undefine pending_write.id;
  undefine pending_write.data;
  undefine context_memory;
  context_memory.active := false;
  context_shadow := context_memory;
  context_write.valid := false;
  undefine context_write.data;
  sweep.running := false;
  undefine sweep.fills;
  undefine sweep.copy;
  for l: lp_t do
    window[l] := 1;
  end;
  clear_grant();

  next_tick := 0;
  lag := 0;
  for f: fine_t do
    for i: id_t do
      fine_wheel[f][i] := false;
    end;
  end;
  for c: coarse_t do
    for i: id_t do
      coarse_wheel[c][i] := false;
    end;
  end;
  for q: queue_index_t do
    queue[q].valid := false;
    undefine queue[q].id;
  end;
  cascade_busy := false;
  undefine cascade_word;
  undefine cascade_pointer;
  cascaded := 0;

  for f: flight_t do
    clear_response(f);
  end;
  undefine committed;
  undefine unfilled;
  undefine rejected_by;
end;

-- Slots, one rule for each grant that the arbiter can make for the next slot

rule "slot, next idle"
  true
==>
begin
  run_slot();
  clear_grant();
end;

ruleset i: id_t do
  rule "slot, next fill"
    (sweep.running | grant.event = NEW_ORDER) & can_grant_fill(i)
  ==>
  begin
    claimed[i] := true;
    run_slot();
    clear_grant();
    grant.event := FILL;
    grant.id := i;
  end;

  rule "slot, next new order"
    !context_shadow.active & grant.event != NEW_ORDER & can_grant_fill(i)
  ==>
  begin
    claimed[i] := true;
    run_slot();
    clear_grant();
    grant.event := NEW_ORDER;
    grant.id := i;
  end;
end;

-- The response stays in its ingress register until its own slot runs.
ruleset f: flight_t do
  rule "slot, next response"
    responses[f].valid & !(grant.event = RESPONSE)
  ==>
  begin
    run_slot();
    clear_grant();
    grant.event := RESPONSE;
    grant.flight := f;
  end;
end;

ruleset i: id_t do
  rule "slot, next timeout"
    due[i] & !(grant.event = TIMEOUT & grant.id = i)
  ==>
  begin
    run_slot();
    clear_grant();
    grant.event := TIMEOUT;
    grant.id := i;
  end;
end;

-- Outside the slice: LP responses and venue time

ruleset i: id_t; f: flight_t; accept: boolean do
  rule "LP responds"
    live[i] & !responses[f].valid
  ==>
  begin
    responses[f].valid := true;
    responses[f].id := i;
    responses[f].generation := pending_shadow[i].generation;
    responses[f].lp := pending_shadow[i].lp;
    responses[f].accept := accept;
    responses[f].current := true;
  end;
end;

rule "venue time moves one tick"
  lag < MAX_LAG
==>
begin
  lag := lag + 1;
end;

-- Checks

invariant "order lots conserved"
  context_shadow.active -> ORDER_QTY = context_shadow.remaining + live_count() + committed + unfilled;

invariant "each lot in one place"
  forall l: lp_t do window[l] + reserved_from(l) <= 1 end;

invariant "the context counts its open records"
  context_shadow.active -> context_shadow.open_count = live_count();

invariant "open records belong to the active order"
  forall i: id_t do live[i] -> context_shadow.active end;

invariant "the sweep table agrees with the context"
  sweep.running -> (context_shadow.active & same_context(sweep.copy, context_shadow));

invariant "excluded list follows the returns"
  (context_shadow.active & context_shadow.exclude_count < EXCLUDE_SLOTS)
    -> forall l: lp_t do context_shadow.excluded[l] = rejected_by[l] end;

invariant "a cancelled order sweeps no more"
  (context_shadow.active & context_shadow.exclude_count = EXCLUDE_SLOTS)
    -> (!sweep.running & context_shadow.remaining = 0);

-- Periods are counted from the next tick's period: 0 is the current one, -1 the one before.
function relative_period(p: coarse_t): -1..1;
begin
  if p = coarse_of(next_tick) then
    return 0;
  elsif p = (coarse_of(next_tick) + 1) % COARSE_SLOTS then
    return 1;
  end;
  return -1;
end;

-- A coarse slot still to be read by a cascade
function coarse_pending(p: coarse_t): boolean;
var started: coarse_t;
begin
  if (p + COARSE_SLOTS - coarse_of(next_tick)) % COARSE_SLOTS = 2 then
    return true;
  end;
  if cascade_busy then
    started := (cascaded + 1) % COARSE_SLOTS;
  else
    started := cascaded;
  end;
  return relative_period(p) > relative_period(started);
end;

function tracked(i: id_t): boolean;
var
  c: coarse_t;
  p: coarse_t;
  found: boolean;
begin
  c := coarse_of(next_tick);
  p := coarse_of(deadline[i]);
  found := false;
  for q: queue_index_t do
    if queue[q].valid then
      if queue[q].id = i then
        found := true;
      end;
    end;
  end;
  if cascade_busy then
    if cascade_word[i] then
      found := true;
    end;
  end;
  if fine_wheel[fine_of(deadline[i])][i] & (p = c | p = (c + 1) % COARSE_SLOTS) then
    found := true;
  end;
  if coarse_wheel[p][i] & coarse_pending(p) then
    found := true;
  end;
  return found;
end;

invariant "every open deadline is queued or in the right wheel slot"
  forall i: id_t do (live[i] & !due[i]) -> tracked(i) end;

-- Every order ends, given that every open record is closed by its timeout at the latest
invariant "an order with no sweep and no open record has ended"
  (context_shadow.active & !sweep.running) -> live_count() > 0;
