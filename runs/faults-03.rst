faults-03: the arbiter's report count for the event in flight
==============================================================

The arbiter grants an event only while the report buffer, and the queue and buffer together,
have room for its own reports and for those of the event granted in the slot before. For that
event it takes the most reports its kind can make (``report_worst``), two for an accept, reject
or timeout. With the count of those three kinds at one, every bench run passed on commit
1b9c324. The third of three events with two reports each, granted in consecutive slots, then
needs a third buffer entry. One report is lost and, when the buffer drains, an all-zero ``FILL``
report leaves in its place. The same happens when an event with two reports takes the last two
free places behind a stalled ``rpt_ready`` and an event with one report is granted right after
it.

No bench run built either case. With the fault, the twelve runs of the locked bench and the
seven earlier runs of the faults bench all end with ``BENCH PASS`` in the four-state simulator
(seed 1, with the report unit's buffer check left out for the locked bench). The locked bench
stalls ``rpt_ready`` only behind quote rejects, which make one report each.

Bench run
---------

Run ``report_room`` of ``tests/bench/llme_faults_tb.sv`` checks every report at the port, in
order and with every field but the time, and the counters after each part:

============  ==============================================================================
part          case
============  ==============================================================================
accepts       four orders of 100 lots, each with one fill of 5 lots, accepted back to back:
              ``FILL`` and ``ORDER_END`` (95 lots) four times
reject        order W's fourth reject restores its lot into a full ask side (``EVICT`` of the
              worst entry and W's ``ORDER_END``), offered between two such accepts
timeout       the same with W's fourth fill timing out (hold window 0 for its LP), the accepts
              offered at 20 edges from 6 before to 13 after the deadline edge
queue         28 to 40 quote errors queued behind ``rpt_ready`` low, then an accept and one
              more quote error offered at one edge
============  ==============================================================================

The timeout part accepts any order of the three events that keeps each event's reports
together and the accepts in turn, and requires one sub-case with the timeout between them. The
queue part allows the accept's two reports anywhere among the quote errors, together, and
requires sub-cases on both sides of the point where room runs out. On the RTL of 1b9c324:

.. code-block:: text

   report_room accepts: responses taken at edges 0 1 2 4, 8 reports
   report_room reject: 6 reports, the eviction and W's end between the two accepts
   report_room queue: quote errors queued / quote errors ahead of the accept: 28/28 29/29 30/30
     31/31 32/32 33/33 34/34 35/36 36/37 37/38 38/39 39/40 40/41
   report_room timeout: offset of the accepts from the deadline edge / order of first accept (A),
     timeout (T) and second accept (C): -6/ACT ... 1/ACT 2/ATC 3/ACT 4/ATC 5/ATC 6/ATC 7/TAC
     ... 13/TAC
   test=report_room ended at cycle 22169 (24.7 us of simulated time) with 0 errors

The edges 0 1 2 4 show the fourth accept waiting one slot for room. With up to 34 quote errors
queued the accept goes ahead of the last one, and from 35 on it waits until ``rpt_ready`` rises,
so the slice holds 36 reports behind a stalled port: two at the port, 32 in the queue and two in
the buffer. The run takes 22,169 cycles, under a second in either simulator.

Faults
------

``make report-room-faults`` applies each patch in ``tests/cases/report_room`` to a copy of the
RTL, runs ``report_room`` on it in four states with the report unit's buffer check left out,
and requires the run to fail on each and to pass on the copy without a patch.

==============================  ==============  =============================================
fault (``report_worst``)        1b9c324 bench   ``report_room``, parts failing (errors)
==============================  ==============  =============================================
accept, reject, timeout as 1    every run pass  every part (11)
accept as 1                     not run         accepts, queue, timeout (6)
reject and timeout as 1         not run         reject, timeout (5)
timeout as 1                    not run         timeout (4)
==============================  ==============  =============================================

.. code-block:: text

   unfaulted: BENCH PASS
   report_worst_one: caught, ... first error: ERROR: ...: accepts back to back: report 5, taken at
     cycle 247, is FILL id 0 order 0x0 price 0 qty 0 lp 0 tier 0 side 0 last 0, expected
     ORDER_END id 0 order 0x502 price 0 qty 95 lp 0 tier 0 side 0 last 1
   report_worst_timeout_one: caught, ... first error: ERROR: ...: timeout at offset 2: report 5,
     taken at cycle 13607, is FILL id 0 ..., expected ORDER_END id 0 order 0x50b ... qty 95
   REPORT ROOM FAULTS PASS: 4 of 4 faults caught, the unfaulted copy passes

The run was also seen to pass at seeds 1, 7 and 23 and in Verilator, and to fail on the issue's
fault there too, where the report unit's buffer check fires first at 262 ns. The check was seen
to fail on a patch that changes only a comment (``NOT CAUGHT, BENCH PASS``) and on one that does
not apply, with exit 1. The other seven runs of the bench give the same logs as before.

Mutants
-------

The sign-off's function checks (``--only lock,design,bench,coverage,mutants``, 644 s) on the
bench of commit 6d7b208 pass, with the same coverage as before (99.438% of lines, 99.225% of
branches):

.. code-block:: text

   pass all: 86.667 % (at least 85), 26 of 30 caught (2 others proved equivalent)
   pass control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   95,control,caught,llme_faults_tb.test=report_room,"rtl/llme_event_arbiter.sv:192:
     'grant_id == timeout_id' stuck at 1, in the logic of u_arbiter.timeout_answered"
   BENCH FAIL test=report_room cycle=22140 time=24619000: no sub-case granted the timeout
     between the two accepts

Control mutant 95, a survivor until now, makes every timeout wait a slot behind any response.
The timeout part of ``report_room`` then never gets the timeout between its accepts and fails
its reach check, while every report it checked was right. The order it changes is free under
the specification, so this catch counts the run's reach, not a wrong output (tb/mutants.rst).

Sign-off
--------

One ``make signoff`` on a clone of commit 3d28326 (161 min) ran every own check, the new one
included, and the whole sign-off of both variants, whose coverage and mutant checks run
``report_room`` with the other extra runs. The gate-level runs take the locked bench alone, so
``report_room`` was not run on a netlist. Its ``build`` folder already held the layout of release
1.7, built at commit 1b9c324 a little earlier in the same clone, whose content stamps the new
commits did not change, so synthesis and layout were not run again. The base and late DEFs are
those of release 1.7 (8f765c38, df9d5b96), and the sign-off's figures in runs/signoff.csv came
out unchanged.

.. code-block:: text

   REPORT ROOM FAULTS PASS: 4 of 4 faults caught, the unfaulted copy passes
   SIGNOFF PASS llme_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS llme_slice-late: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

============================  =====================  =====================
figure                        base                   late
============================  =====================  =====================
setup slack at SS             +57.8 ps               +31.7 ps
hold slack                    +7.2 ps                +12.0 ps
power                         36.35 mW               37.10 mW
mutants, all and control      26 of 30, 16 of 20     26 of 30, 16 of 20
lines, branches               99.438%, 99.225%       99.438%, 99.225%
============================  =====================  =====================

The lock check was not applicable in the clone, since no copy of the specification's limits lies
beside it. It passed in the function checks of the working checkout above. CI (``.ci/run`` with
an empty ``HOME`` on a clean clone of commit 371f148) passed in 12 min 23 s.

Not checked
-----------

- Only four of the timeout part's 20 offsets put the timeout between the accepts, and they
  depend on the timer's latency from the deadline tick to the grant. A change of that latency by
  more than about eight cycles moves the hits out of the range, which the part's own check then
  reports as a failure.
- The timeout part covers ``EVICT`` only, not ``RETURN_DROPPED``, and only with ``rpt_ready``
  high. The queue part has an accept in flight, not a reject or timeout.
- The bench sees the wait of the third event only through the order of the reports.
- Depth 24 only, as for the rest of the bench.
- In the four-state simulator the locked bench's run ``reset_traffic`` reports 129 failed RTL
  assertions in its first 40 cycles, where it toggles the inputs before any reset, with and
  without the fault, and still ends with ``BENCH PASS``. The sign-off runs it in Verilator,
  where it passes. The assertions were not looked into further.
