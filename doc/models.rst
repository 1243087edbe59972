Protocol models
===============

The hold-and-release protocol has ordering and replay rules that a simulation rarely hits: a
late response that meets a reused pending id, a timeout racing the response it replaces, two
returns for one order in adjacent slots. We check it with two Murphi models, run by the rumur
model checker. The message model takes one event at a time and asks whether the rules of the
interface specification are safe in every order. The pipeline model steps the event engine slot
by slot and asks whether the engine, with its memory latencies and only the bypasses that the
event pipeline page lists, behaves as if events ran one at a time.

Both models are at the smallest size at which requests collide: two pending ids, one taker order
at a time, three LPs and two responses (one in the pipeline model) in flight. Generations wrap
at 2, so a reused id soon carries an old tag again. ``make model`` builds and runs both (rumur
from the Debian package, ``make model-deps`` installs it) and fails when either finds an error,
runs out of its five minutes, or ends without saying that no error was found.

Message model
-------------

The model (``model/protocol.m``) holds one side of the window (two entries), the pending
records, the responses in flight and one taker context. An order for two lots sweeps at most two
fills, and its excluded list has two places, so the second LP that rejects or times out cancels
the rest. Every quote is one lot at one price within the order's limit, so the rank of an entry
is its arrival order. Arrival numbers are renumbered after every step, keeping their order, so
that the state space stays finite.

Any of the following can happen in any state where it is enabled:

- a new order arrives once the previous one has ended;
- the running sweep makes a fill on any free id, or ends;
- an LP sets or pulls its quote;
- the LP of an open record sends an accept or a reject, as often as there is room in flight,
  and any other LP can send the same tag;
- a response in flight arrives, in any order;
- an open record's deadline passes (its due bit is set), and later its timeout is granted.

A response or timeout that the record's state does not expect (a response or a timeout for an
order that has ended, a timeout for a free id) stops the check as an error.

The model checks:

============================================  ==============================================
check                                         meaning
============================================  ==============================================
order lots conserved                          order quantity = remaining + reserved +
                                              committed + unfilled, and at the order's end
                                              committed + unfilled = order quantity
quote lots conserved                          every LP's lots are in its entries or its open
                                              records, and nowhere twice
each open record is counted by its live       the live entry's open count equals its open
entry                                         records
the context counts its open records           context open count = open records
window ranked, keys unique                    entries in arrival order, compact, no key twice
one live entry per LP                         as the interface specification requires
an emptied live entry has open records        a zero-lot live entry with no open record is
                                              deleted at once (finding R15)
no fill to an excluded LP                     checked at every fill against every LP that
                                              rejected or timed out on the order
a stale response changes nothing              a response is current only while its own record
                                              is open, and only current ones may match
no commit after a timeout                     follows from the previous check, because a
                                              timeout makes every response of its record
                                              stale
every order can end                           from every state, a state without an active
                                              order can be reached (rumur's liveness check)
no deadlock                                   rumur's own check
============================================  ==============================================

Decisions we had to make while writing it, and which the interface specification should say:

- A fill that finds no free pending id waits. Contexts times fills (128 times 4) exceed the 256
  ids, so this can happen in the slice.
- A response whose tag equals that of the new record on a reused id is taken as lost. With the
  16-bit generation this needs 65,536 reuses of one id while the response is in flight.
- When a return takes the last place of the excluded list while a sweep runs, the sweep stops at
  once. Later returns on the cancelled order go back to the window and count as unfilled.
- An LP that is already on the excluded list and rejects again takes no second place, but the
  sweep's count of fills still restarts.
- Only live entries count open records. A restored entry can be made while other records with
  its key are still open, so it cannot know their number.

The message model leaves out prices and the limit check, partial takes of an entry (every quote
is one lot), tiers, both sides at once, eviction from a deep window, more than one order at a
time and the reports other than the one that ends an order. Note that its checks do not cover
finding R14: a model in which a return does not restart the sweep's count passes, because
leaving lots unfilled breaks none of the checks above.

Pipeline model
--------------

The model (``model/pipeline.m``) takes one transition per two-cycle slot. In each slot the event
that the arbiter granted in the slot before runs its phase A and phase B, the timer makes one
wheel access, and the arbiter grants the next event from the state as it was before this slot's
changes, because the grant registers are loaded at the end of phase A. LP responses and venue
time ticks arrive between slots.

It holds these tables:

==========================  ====================================================================
table                       in the model
==========================  ====================================================================
pending records             memory of two ids plus the held write, forwarded into the next read
taker context               memory of one context plus the held write, forwarded likewise
sweep table                 one entry with a full copy of the context and its count of fills
live, claimed, due masks    flip-flops per id
deadlines                   full tick per id in flip-flops
fine and coarse wheels      two fine slots and three coarse slots of id bits
insert queue                two entries; the target wheel is chosen when an insert is drained
cascade                     cascade word, pointer and the last period cascaded
window                      one lot per LP, ranked by LP number
grant register              the event for the next slot, its claimed id or response
==========================  ====================================================================

With two fine slots and three coarse slots a wheel turn is six ticks and the longest hold is
three ticks (6 - 2 - 1, as 4031 is 4096 - 64 - 1). The timer may lag venue time by up to two
ticks. Holds are fixed per LP (none, three ticks and one tick), which with the lag reaches every
distance from a fill to its deadline, 0 to 5 ticks. The timer expires a tick when venue time is
ahead, no queued insert has that tick's fine slot, and (for the first tick of a period) that
period has been cascaded. Otherwise it moves the cascade on one step, and otherwise it drains
one insert. Ticks are renumbered after every expiry so that the next tick lies in coarse period
0, which keeps the wheels' layout and cuts the state space by three.

It checks what the message model checks outside the window (order lots conserved, each lot in
one place, the context's open count, no fill to an excluded LP, stale responses change nothing),
and in addition:

===========================================  =================================================
check                                        finding
===========================================  =================================================
every record and context read equals the     R1: no stale record or context
last value written
the sweep table agrees with the context      R2: one sweep per context, and its copy is
                                             never stale
a granted timeout finds its id live and      R4: a freed id's queued timeout never hits its
expired                                      reuse
a deadline becomes due exactly at its tick   R5 and R11: never early, never a turn late
every open deadline is queued or in the      R5: a bit is never lost or put where its slot
right wheel slot                             has already been read
an order with no sweep and no open record    R13: the order ends
has ended
===========================================  =================================================

Rumur's liveness check runs on one thread at about 10,000 states a second and would take well
over half an hour at this size, so the pipeline model replaces it by the last two checks: every
open record is closed by its timeout at the latest, and an order with nothing open has already
ended.

The model follows the event pipeline page and differs from it as follows:

- Every wheel access is a whole read, change and write within one slot, so the merge register
  is not modelled. The rule that an expiry waits while a queued insert has its fine slot is.
- The timer makes one wheel access per slot rather than per cycle, and has no occupancy flags.
- One context and one sweep entry, so the context forward always hits. The grant rules for
  report room and sweep entries are left out, and a fill may be granted while another is in
  flight (the page passes such a fill over only while other events qualify).
- Every id starts at generation 0 (the record memory's power-up content is not modelled), and
  inserts of ids closed before they are drained are dropped, which the wheel reads would ignore
  anyway.
- There are no quote updates. Every LP quotes one lot again when a new order arrives.
- Venue time moves one tick at a time and never jumps by a wheel turn or goes back.

Decisions we had to make while writing it:

- The period that the next cascade reads is held in a register, one after the last period
  cascaded. Deriving it from the next tick skips a period, see the first counterexample below.
- A response stays in its ingress register until its slot runs, so a close in the slot before
  makes it stale there as well.

Results
-------

Both models pass at the sizes above (rumur 2025.02.02, two threads, C compiled with
``-O2 -mcx16``).

=========  ==========  ============  ========
model      states      rules fired   run time
=========  ==========  ============  ========
message    1,551,887   16,747,405    162 s
pipeline   5,413,165   17,787,731    56 s
=========  ==========  ============  ========

The first message model (three entries, two prices, two lots a quote, orders of three lots)
explored 6.7 million states in ten minutes without finishing, and a pipeline model with free
holds, quote updates and two responses in flight explored 44 million. Both were cut down to the
sizes above.

Counterexamples
---------------

One counterexample came from the design while we wrote the pipeline model. With the period to
cascade taken, as the event pipeline page words it, as one after the next tick's period, the timer in a catch-up expired the last tick
of period 0 before the cascade of period 1 had started. The next tick then lay in period 1, the
timer cascaded period 2 instead, and a record due in period 1 was left in a coarse slot that no
cascade would read. The check "every open deadline is queued or in the right wheel slot" failed
after 14 steps. Holding the period to cascade in a register fixed it.

To see that each model can fail, we ran scratch copies with one fault each:

===========================  ================================  ================================
fault                        check that failed                 counterexample
===========================  ================================  ================================
record forward removed       a response read a stale record    id 0 times out, a fill reuses
(pipeline)                                                     it, and LP 0's held accept runs
                                                               in the next slot (14 steps)
context forward removed      a response read a stale context   a reject runs in the slot after
(pipeline)                                                     its order's second fill and
                                                               misses its open count (5 steps)
due bit not checked when     a queued timeout hit a reused or  a reject and the timeout of the
the timeout runs (pipeline)  closed id                         same id are granted in adjacent
                                                               slots (11 steps)
expiry does not wait for     a deadline passed without its     a fill with no hold is still
queued inserts (pipeline)    timeout                           queued when its tick expires
                                                               (5 steps)
generation not compared      a stale response matched an open  LP 1 sends id 1's tag, id 1 is
(message)                                                      reused for LP 1, and the old
                                                               tag matches (10 steps)
due bit not cleared on       timeout granted for a free id     a timeout closes id 1 and is
close (message)                                                granted again (7 steps)
===========================  ================================  ================================

Two seeded faults were not caught. Without the fill grant's tick condition the pipeline model
still passes. At this size the timer expires a tick before it drains an insert, so an insert
that would alias its coarse slot is always drained after the period has moved on. The slice's
eight-entry queue can hold such an insert behind others, so the condition stays, and the timer
test below covers it. Without the restart of the fill count (R14) the message model passes, as
said above.

Tests that should cover these
-----------------------------

- Reuse of a timed-out id by the fill in slot N, with the old LP's accept in slot N+1: the
  accept is STALE and the fill's record is untouched.
- An order's second fill in slot N and a reject of its first fill in slot N+1: the order ends
  with the right open count, and no fill goes to the rejecting LP.
- A response that closes an id in the slot before that id's granted timeout: no second return,
  and TIMEOUT_COUNT does not move.
- A fill with hold 0 while the timer is caught up, at ``TICK_SHIFT`` 4 with a full insert queue:
  the timeout comes at tick T + 1.
- A catch-up after venue time jumps by more than a coarse period, with a record whose deadline
  lies in the period after the jump's: the timeout comes at its tick.
- Venue time jumps between a fill's grant and its phase B, with the longest hold (4031) and the
  timer lagging: the timeout comes at its tick, never a wheel turn early or late. The model could
  not show this at its size, but the bench's timer run did: a 1,500-tick jump at ``TICK_SHIFT`` 4
  made a record time out 4,096 ticks early. The timer now holds a target move that would break
  the grant's tick condition for three cycles, until every fill granted under the old tick has
  its deadline (the pipeline description, section Timer).
- A late response whose LP differs from the record's, and one from before a reuse: both STALE.
