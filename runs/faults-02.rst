faults-02: an order ended by its fourth excluded LP while it waits is resumed after its end
==========================================================================================

In release 1.6 an order that waits for a sweep place can be ended by the reject of its fourth
excluded LP. When a sweep place freed at about the same time, the arbiter still granted a resume
for it, and the resume started a sweep from its context: fills were made, accepted and reported
for an order whose ``ORDER_END`` (with ``last``) had already gone out.

Cause and fix
-------------

A return that ended its order wrote no context word, so the word kept the ``waiting`` flag that
the earlier return had set, and the context was freed with it. The return also took the order off
the waiting list, but the arbiter sees the list through a register, so the candidate that it
granted in the next A cycle still named the order. The resume's slot read the stale flag and
started the sweep. A resume granted one slot earlier, still in flight when the return came, read
the same flag through the context unit's forwarding.

Now every return writes its context word (``rtl/llme_match.sv``, commit 5ec89d2), also the one
that ends its order, with the flag clear. A resume can only name a context that a return put on
the waiting list, and that return wrote the word. An order that waits can only end by a return,
since an accept does not end it and it has no sweep, and a resume that starts its sweep clears
the flag. So once an order has ended, its word has the flag clear, and a resume that reads it,
from the registered candidate or in flight, starts nothing. The change adds one term to the
context write enable.

Bench run
---------

Run ``resume_end`` of ``tests/bench/llme_faults_tb.sv`` builds the issue's case from a core
reset: order W (4 lots from LPs 10 to 13), the four 10-lot orders and enough 4-lot orders to open
all 256 pending ids, four rematch sweeps that wait for ids, W waiting with three LPs excluded,
and five accepts. Then the accept of another order's fill is taken at edge t and the reject of
W's fourth LP at t + d, for d = 1 to 24, each with the accept in either slot phase (48 runs). The
response port takes one response an edge, so d = 0 cannot occur. After W's ``ORDER_END`` (4 lots,
``last`` set) a new order X (6 lots, limit 2000) is sent, which takes the context that W freed,
against eight fresh asks at 800 to 807. Accepts then free ids until three stay free. The run
checks that W makes no fill and gets no report after its end, that X's four fills take the best
asks in turn and X ends with an ``ORDER_END`` of 2 lots, that each rematch sweep ends at its
fourth fill, and the counters.

On release 1.6's RTL (24b6558) the run fails in 8 of the 48 runs, 4 errors each; on the mended
RTL it passes. Four-state simulator with ``+sram_random_power_up``, seed 1; seeds 7 and 23 gave
the same lists, and the simulator's Verilator interface the same lines.

=============================  =======================================  ====================
spacing d (phase 0 / 1)        release 1.6 (24b6558)                    mended (5ec89d2)
=============================  =======================================  ====================
1 to 4                         pass / pass                              pass / pass
5                              fail / pass                              pass / pass
6, 7, 8                        fail / fail                              pass / pass
9                              pass / fail                              pass / pass
10 to 24                       pass / pass                              pass / pass
=============================  =======================================  ====================

.. code-block:: text

   before: resume_end spacing 6 phase 1: accept at edge t = 72242 (release + 4563), W's fourth
     reject at t + 6, W's ORDER_END at t + 20, fills after t: t+12 0x100 t+20 0x101 t+416 0x102
     t+418 0x301 t+422 0x103 t+426 0x300 t+430 0x301 t+434 0x300 t+616 0x301 t+628 0x300
     t+640 0x301, 12 accepts after the end, order X left 2 lots, 4 errors
   before: resume_end: ... failing (spacing/phase): 5/0 6/0 6/1 7/0 7/1 8/0 8/1 9/1
   after:  resume_end: spacings 1 to 24 in both phases, moved by lpr_ready: 2/1 to 3,
     failing (spacing/phase): none
   after:  test=resume_end ended at cycle 306494 (340.8 us of simulated time) with 0 errors

The other six runs of the bench and the locked bench's runs pass on the mended RTL. The whole
run takes about 12 s in the four-state simulator and 15 s in Verilator.

Not checked
-----------

- The bench cannot see which context X gets, since no port word carries it. The documents give
  only "the next free context", and the run relies on X taking W's. On the old RTL X's fills
  and reports stayed correct while W's stale sweep ran beside it, so the failures there are W's
  fills alone.
- The run has one event history, so it cannot tell the resume on the registered candidate from
  the resume in flight. Both read the word that the mend now writes.
- Depth 24 only; the bench has no setting for 40.
- Which order takes each freed id is not predicted, only that X's fills take the asks in rank
  order. A fill more than 200 cycles after the last accepts would not be seen.
