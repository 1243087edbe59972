Event pipeline
==============

The event engine does one event per two-cycle slot. The first cycle of a slot is phase A, in
which the window of the event's side looks an entry up and may delete it. The second is phase B,
in which the window inserts an entry or changes one. A global phase flip-flop in the arbiter
toggles every cycle from reset, so every unit agrees on which cycle is A and which is B. This page
follows one event through the pipeline, then the memories, the state each unit keeps, and the
special cases. The behaviour seen at the ports is in the interface specification; the reasons
for the structure are in the architecture plan, sections Event engine and Hazards and bypasses.

Slot schedule
-------------

An event granted for slot N touches the pipeline in four cycles. Names below are the RTL's.

==========  ===============  ===============================================================
cycle       stage            work
==========  ===============  ===============================================================
A of N-1    grant            the arbiter picks the event and registers it (``grant_*``) at the
                             end of the cycle; the record read goes out in this same cycle,
                             addressed by the id being granted; the ingress unit, the due mask
                             and the id and context allocators see the grant at the same edge
B of N-1    prepare          the record arrives and is registered with the forwarded writes;
                             the context read starts with the record's context id (a
                             resume's with ``grant_context``); the window's phase A operands
                             are registered (``win_a_*``)
A of N      phase A          the window looks up with the registered record; the stale check
                             is made; the context arrives and is registered
B of N      phase B          the window changes; every other change of the event is
                             registered at the end of the cycle: record write, context
                             write, sweep table, id masks, deadline insert, fill
A of N+1    report           the window's insert result arrives; up to two reports go to the
                             report unit at the end of the cycle
==========  ===============  ===============================================================

Since each stage lasts one slot, the stages of four events overlap: while slot N is in phase B,
slot N+1 is being prepared and slot N-1 is reporting. For example, a taker order taken at edge
*n* reaches the ingress output in the next cycle, is granted (together with the allocation of
its context and sweep entry) at the end of the next A cycle, and its first fill is registered at
the end of that slot's phase B. That lets the fill be taken at edge *n* + 5 or *n* + 6,
depending on the phase of the cycle after *n*, within the bound of seven.

What each event does in its slot:

==============  =============================  =============================================
event           phase A                        phase B
==============  =============================  =============================================
quote set       find live entry, delete        insert with the next arrival number
quote pull      find live, else best restored  none
                entry, delete
fill            find best eligible entry on    take min(entry lots, remaining lots), open the
                the side opposite the order    claimed id, write record and context, insert
                                               the deadline, load the fill buffer
accept          find equal (both sides)        commit; close the id; update the context
reject,         find equal (both sides)        return to the equal entry, else insert a
timeout                                        restored entry; close the id; update the
                                               context; join, stop or start a sweep, or
                                               leave the order waiting for a sweep entry
resume          none                           start the order's sweep from its context,
                                               leave it waiting, or nothing when the
                                               context's waiting flag is clear
stale response  find equal, result unused      nothing (STALE report)
quote error,    none                           nothing (QUOTE_ERROR or ORDER_ERROR report)
order error
==============  =============================  =============================================

A response looks on both sides because its side only arrives with the record, in phase A itself;
the two results are told apart in phase B by the record's side. Arrival numbers are unique over
both sides, so at most one side can hit.

Memory schedule and forwarding
------------------------------

Both memories that events share have one read cycle and one write cycle in every slot. Each
holds a slot's write in a register and stores it one slot later, and the read data is registered
before any logic compares it, with the newer writes forwarded into that register when the ids
match. These forwards are the only bypasses in the engine.

================  ==========  ==============  =============================  ===================
memory            read        registered      write (held from the end of    forwarded into the
                              at the end of   phase B of N)                  read of slot N+1
================  ==========  ==============  =============================  ===================
pending records   A of N-1    B of N-1        B of N+1                       writes of N-1, N
taker contexts    B of N-1    A of N          A of N+1                       write of N
================  ==========  ==============  =============================  ===================

The record read goes out in the grant cycle, so the registered record is ready when phase A
starts and the window's find-equal compare starts from a flip-flop. The cost is that the read
address comes from the arbiter's choice in the same cycle (``record_read_id``), and that two
writes can be newer than the memory word: slot N-1's is still held (it is stored in the same B
cycle that the read data arrives in) and slot N's is only being formed in that cycle. Slot N's
write wins when both name the id. The context is read in the B cycle of the record's arrival,
addressed by the record's context id on its way into the record register, and the context is
registered at the end of phase A, so phase B works only from flip-flops. Only the held write of
the slot before can be newer than a context word. A resume has no record, so its context read
is addressed by the grant (``grant_context``) in the same B cycle.

Two cases that the forwards cover, both from the design review's finding R1:

- Id 17 is freed, refilled in slot N with generation 5, and a late response with tag (17, 4)
  arrives in slot N+1. Its record read went out before slot N's write was formed, but that write
  names id 17, so the new record is forwarded into the register and the response is stale. Had
  the refill been in slot N-1, its held write would be forwarded the same way.
- An accept in slot N+1 on an order whose fill was made in slot N reads that order's context
  before the fill's write lands. The held write is forwarded, so the open-record count includes
  the fill.

Other state that later slots must see is in flip-flops and is forwarded where a slot's operands
are registered at the same edge as the previous slot's change:

- the live mask: a response's liveness is taken from the live mask as the slot in phase B leaves
  it (``grant_live``);
- the sweep table: a fill's excluded list is taken from the change that a reject in the slot
  before makes to the same sweep, and a fill whose sweep is ended or stopped by the slot before
  is squashed (phase A is not run, its claimed id is released in its own phase B).

State per unit
--------------

==================  =======================================================================
unit                state
==================  =======================================================================
arbiter             phase, grant registers, round-robin pointers over the six request
                    classes (quotes, responses, timeouts, running sweeps, new orders,
                    resumes) and over the sweeps
match               slot stage registers, arrival counter (48 bits), sweep table (4 entries),
                    fill buffer (3 places, place 0 is the fill port register)
pending             record memory, its held write and the registered record, live mask,
                    claimed mask, next free id (registered)
context             context memory, its held write and the registered context, in-use mask,
                    next free context, waiting list (128 bits), next waiting context
                    (registered)
timer               venue time sample, sampled tick, target tick, next tick, tick condition
                    and its last two values, insert queue (8 entries), deadline per id
                    (12 bits), merge register, cascade word, occupancy flags of both wheels,
                    due mask, timeout candidate
report              report buffer (2 entries), writer register, queue pointers and counts,
                    output stage (2 places, place 0 is the report port register)
==================  =======================================================================

The sweep table holds a full copy of each sweeping order's context (order id, limit, remaining
lots, side, open-record count, excluded list) plus its count of fills in the current sweep. A
fill therefore needs no context read: it writes the whole context from the table. A response on a
sweeping order reads the context from memory as usual and applies its change to both the memory
and the table, so the two never differ by more than the held write.

An id goes from free to claimed when a fill is granted, to live when the fill takes lots, and
back to free when a response or timeout closes it or the fill finds nothing. The generation is
kept in the record, and a fill gives the id the generation read from its record plus one. Reset
does not clear the record memory, so an id's generations count on across ``rst_n`` and a late
answer to a fill made before the reset is stale. After power-up they start from whatever the
memory holds.

Grant rules
-----------

The arbiter grants an event only when every place its results can need will be free when they
arrive, counting the event granted in the slot before at its worst. If no event qualifies, the
slot is left idle.

===================  =========================================================================
event                needs
===================  =========================================================================
fill, new order      a free pending id, at most one fill buffer place taken, two free insert
                     queue entries, the tick condition below, room for one report; a new order
                     also needs a free context and a sweep entry
accept               room for two reports
reject, timeout      room for two reports and, while a pending id is free, a sweep entry not
                     reserved by a reject, timeout or resume already in flight
resume               a sweep entry not reserved by a reject, timeout or resume already in
                     flight, and an order on the waiting list
quote set or error   room for one report
quote pull           nothing
===================  =========================================================================

Report room has two parts. The queue takes one report at every A edge, so the buffer grows only by
the second report of an event; the arbiter adds the exact count of the slot now reporting, the
worst case of the slot granted before and of the candidate, less one a slot, and requires the
result to fit the two buffer entries. It also requires the free places of queue and buffer
together to cover the same worst cases, which matters when ``rpt_ready`` is low and the queue
fills.

Two kinds of event in flight can end a sweep before its next fill is prepared: the sweep's own
fill, and a reject or timeout whose order turns out to be the sweep's (which is only known once the
record is read). While either is in flight, the sweeps concerned are passed over if any other
event qualifies. For a reject or timeout that means every sweep. When nothing else qualifies, a
sweep is granted anyway and is squashed if the slot before ended it. A timeout is passed over in
the same way while a response in flight names its pending id, since that response may close it.

With every pending id open, the running sweeps wait for an id, and only a response or timeout can
free one. A reject or timeout is therefore granted without a free sweep entry while no id is free,
and the slice cannot stall with every id open and every sweep entry held by a sweep that waits for
an id.

Sweeps
------

The sweep table has four entries. A new order is granted together with its first fill and takes
the lowest free entry at the grant edge, so the order waits at the taker port while the table is
full. A reject or timeout whose order has no running sweep takes an entry in its phase B. The
arbiter reserves an entry for every reject, timeout or resume in flight, except that a reject or
timeout granted while no pending id is free gets none. A sweep ends after its fourth fill, when
its order's remaining lots reach 0, or when no eligible entry is left. The entry is then freed,
and the order ends too if it has no open record and does not wait.

A reject or timeout granted with every id open can find all four entries taken in its phase B.
Its order then waits: the context's ``waiting`` flag is set and the context unit's 128-bit waiting
list gets the order. The arbiter's resume class offers the lowest-numbered order on the list and
takes it off the list at the grant. The resume reads the context addressed by the grant, and in
its phase B starts the sweep from the context if the flag is still set and an entry is free,
clearing the flag. With the flag set and no entry free, the order goes on waiting, with flag and
list set again, and with the flag clear the resume does nothing. The flag decides because the
arbiter sees the list through a register, so the order it offers can have left the list in the
cycle before the grant. Every return writes its order's context, also a return that ends the
order, so the word of a freed context has the flag clear. A resume makes no report and no window
operation, and it uses no record or id. An accept does not end an order that waits, and a return
on it starts its sweep, or leaves it waiting, like a resume.

A fill's lookup also tells whether the window holds another eligible entry (``r_more``), so a sweep
normally ends with its last successful fill rather than with a lookup that finds nothing. In phase
A the window registers the second match of the best lookup (entry with lots whose LP is not
excluded) as a one-hot vector. In phase B, when the window's price mux and limit comparator are
otherwise idle, they test that entry's price against the limit. Because prices fall in rank order,
a second entry that fails the limit means that no entry behind it can pass. Only the first lookup
of a new sweep (a new order, or a rematch after a reject or timeout) can still find nothing.

A reject or timeout on a sweeping order joins the sweep: the lots are added, the LP is excluded,
and the count of fills restarts at 0. When the returning LP is the fourth excluded one, the
remaining lots are cancelled. We stop a running sweep in that case as well, and clear the
``waiting`` flag of an order that waits, so no further fill is made for the order; the order ends
once its last open record is closed. A cancelled order is recognised by its full excluded list.

Timer
-----

The timer samples ``vt_time`` when ``vt_valid`` is high, shifts the sample into the sampled tick
(``vt_time >> TICK_SHIFT``) and copies that into the target tick one cycle later. It also keeps
the next tick to process. A fill's deadline is computed from the target tick of its phase B cycle.
Ticks are processed one at a time while the target is at or ahead of the next tick:

- Expiry of tick *t*: the merge register is loaded with fine slot *t* mod 64 (writing back the
  word it held). Live ids whose deadline equals *t* become due, and only live ids whose deadline
  is *t* + 64 stay in the word.
- Cascade: the timer keeps the last period it cascaded (``cascaded_slot``), and the period to
  cascade is always the one after it, never one worked out from the next tick. While that period
  is not yet the next one, its coarse slot *c* is read into the cascade word and cleared, and
  then for each fine slot *f* the live ids whose deadline is (*c*, *f*) are ORed into fine slot
  *f*. The first tick of a period is not processed until the cascade for that period is done.
  A catch-up after a jump of venue time therefore cascades every period in turn: taking the
  period from the next tick instead would skip one whose last tick was processed before its
  cascade started (the pipeline model's counterexample in the protocol models' page).
- Insert: the head of the queue goes to the fine wheel when its deadline's period is the current
  or the next one, and otherwise to its coarse slot. The target is chosen when the insert is
  merged, not when it was queued.

Due ids are offered round robin. The search for the next candidate starts one past the id last
timed out and wraps round, so once an id is due, every other id is timed out at most once before
it. The candidate is taken from the registered due mask, and is withdrawn for one cycle if a
response closes it at that edge.

An expiry waits while any queued insert has the same fine slot, and every wheel access goes
through the merge register, so no bit lands in a slot after that slot was read. A fill that read
the old target reaches the queue at the same edge as the target moves, so it is always queued
before the expiry of the new tick looks at the queue.

Each wheel slot has an occupancy flag. An empty fine slot is expired without a memory access and
an empty coarse slot is cascaded at once, which keeps a catch-up at one cycle a tick.

The timeout bound follows from these rules. With the timer in step with venue time, the expiry of
tick *D* starts at most 16 cycles after the target reaches *D* (eight queued inserts of two cycles
each) and sets the due bits five cycles later. The candidate register adds two cycles. Ahead of a
due id there are then at most 255 other timeouts. The arbiter serves its six request classes
round robin, so a qualifying timeout is granted within six slots, and each timeout takes at most
twelve cycles. A record therefore times out at most 3,100 cycles (3.4 us) after the slice reaches
its deadline tick, provided that the report buffer has room for two reports and that no timeout
waits for a sweep entry. A timeout waits for one only while a pending id is free, and then only
until a running sweep ends, which happens within four fills of the sweep's start or of the last
return that joined it, since no sweep waits for an id then. For example, with 40 ids due in one
tick the last of them is granted within 480 cycles of the expiry.

Fills are granted only while the sampled tick is in the same coarse period as the next tick to
process, or the timer is caught up (``fill_tick_ok``). Without this rule a fill made while the
timer lags could get a deadline 64 periods or more ahead. Its 12-bit deadline would then alias a
tick that the catch-up reaches first, and the record would time out a whole wheel turn early.

The condition is checked at the grant, but the deadline is taken from the target three cycles
later, in phase B, so the target must not leave the condition in between. A sampled tick that
breaks the condition is therefore kept out of the target until the condition has been false for
three cycles, by which time every fill granted under it has taken its deadline. A jump of venue
time reaches the target at most three cycles late, and only when fills could be in flight. For
example, at ``TICK_SHIFT`` 4 with the timer at tick 119,232, venue time jumps by 1,500 ticks in
the cycle that an order with a hold of 4,031 is granted. The fill now takes tick 119,231 and is
due at 123,263. Without the hold, the fill would take the new tick 120,731 in phase B, and its
deadline 124,763 would lie 5,531 ticks ahead of the timer. Its 12-bit value matches tick 120,667,
which the catch-up reaches first, so the record would time out 4,096 ticks early.

When venue time jumps by 4096 ticks or more, or goes back, the timer restarts
from the new target and makes every live id due, since every deadline has then passed in venue
time. After reset the timer clears both wheels in 64 cycles before it raises ``core_ready``.

Reports
-------

Reports of slot N are formed in the A cycle of slot N+1, when the window's insert result is
known. The order within one event is: the window's report (EVICT, QUOTE_REJECT or
RETURN_DROPPED), then the event's own (FILL, STALE, QUOTE_ERROR, ORDER_ERROR), then ORDER_END.
The report unit fills in a report's time field from the latest venue time sample as the report
is formed, and the field does not change while the report waits. Fields that a report kind does
not name are 0; ORDER_END carries the order id and the unfilled lots, and RETURN_DROPPED carries
the record's fields and its order id.

Resets and port gates
---------------------

The core flops reset synchronously from ``u_core_reset``. The five port gates (``taker_ready``,
``quote_ready``, ``lpr_ready``, ``fill_valid`` and ``rpt_valid``) are ANDed with the output of a
second synchronizer, ``u_port_reset_sync``, which has the same input and the same ``test_mode``
bypass. Its output drives those five gates and nothing else, so it can be placed near the port
pins. The core reset net reaches every flop of the slice from the reset pin on the south edge,
while the taker pins are on the west edge, and the taker port leaves its ready only about 355 ps
inside the block. A ready gated by that large net would spend most of it on the net alone.

The two synchronizers can release one cycle apart. That is harmless in either order, because the
readies stay low until ``core_ready`` rises 64 cycles after the core's release, and the fill and
report valids come from flops that the core reset has cleared.

Window delete
-------------

A lookup that deletes in phase A is always a live or pull lookup, so the window builds the delete's
shift selects from a prefix of those matches alone. A response's find-equal match, which compares
the 72-bit record key in every entry, feeds only the lookup result and never the shift muxes.

Rate
----

The arbiter grants an event in every slot while one qualifies, and every granted slot completes
an event, except in two cases:

- the first lookup of a new sweep finds no eligible entry;
- a sweep is granted when nothing else qualifies, and the slot before ended it (squashed fill);
- a resume, which only starts a waiting order's sweep.

The second only happens when no other event is waiting, so it costs no rate, and the first and
third are part of a new order's or a rematch's own work. A timeout that a response in flight may
close is not granted at all, so it never takes a slot for nothing. A steady mix of quote updates,
LP responses with rejects and marketable orders against a full window at depth 24 therefore
completes one event in every slot.
