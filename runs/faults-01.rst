faults-01: the hang with every pending id open, fill tags after rst_n, and the wheel's insert rate
=====================================================================================================

Three faults of release 1.5's RTL, each shown by a run of the extra bench
``tests/bench/llme_faults_tb.sv``. The bench was written from the interface, the specification
and the pipeline description, not from the RTL. Its runs are ``id_hang``, ``id_hang_timeout``,
``reset_tags`` and ``insert_rate``, and the sign-off runs them in its coverage and mutant checks
(``[[extra_bench]]`` in ``signoff/llme_slice.toml``). Each run was made in the four-state
simulator and in the simulator's Verilator interface, at ``WINDOW_DEPTH`` 24.

Before
------

On the RTL of commit 9400489 (release 1.5's RTL, without the guard) every run failed, for the
reason that the bench names:

.. code-block:: text

   BENCH FAIL test=id_hang cycle=7149: step 6: the reject of id 1 gen 1 order 0x100 lp 0 tier 1
     side 1 price 1001 qty 1 was taken at cycle 4149, and no fill followed in 3000 cycles
   BENCH FAIL test=id_hang_timeout cycle=17418: TIMEOUT_COUNT reads 0 at 19.3 us, but 12 records
     are past their timeout bound (first: id 1 gen 1 order 0x100 ..., deadline tick 63)
   BENCH FAIL test=reset_tags cycle=505: fill id 0 gen 1 order 0xb1 ... after rst_n carries the
     tag (0, 1), which the id had before the reset
   BENCH FAIL test=reset_tags cycle=707: the late accept of F1 (id 0 gen 4 order 0xa4 ... qty 10)
     committed order 0xB4: FILL id 0 order 0xb4 ... qty 50
   sustained: 1219 fills and 1220 responses in 6000 cycles, 406.5 events per 1,000 cycles
   burst at TICK_SHIFT 4: ... 36.1% of the slot rate; at 5: 38.5%; at 8: 39.3%

Causes and fixes
----------------

Hang. A reject or timeout was granted only with a free sweep entry, since its order is known only
once its record is read, and a sweep waits in the table for a pending id. With every id open and
all four entries held by sweeps that wait for ids, no event could move. Now a reject or timeout
also goes while no id is free. An order whose lots come back while every entry is taken is marked
as waiting in its context word and on a 128-bit list in the context unit, and a resume event (a
sixth arbiter class) starts its sweep once an entry frees. While an id is free, returns still wait
for an entry, so the workload's order of events is unchanged. A first try that granted every
return without an entry gave the workload 498 events per 1,000, because each deferred rematch
costs a resume slot.

Tags after ``rst_n``. The used mask was cleared by the core reset, so each id restarted at
generation 1 while the record memory kept the older generations. The mask is gone. A fill gives
the record's generation plus one, so the generations count on through a core reset. After
power-up they start from the memory's content, which the four-state runs model with random words
(``+sram_random_power_up`` on the record memory's model).

Insert rate. An insert into a slot other than the merge register's went through five states, one
cycle each. Now the head's slot is read while the merge register still holds the old slot, and the
old word is written back in the next cycle as the read data is captured: two cycles, one slot.
Expiry and cascade keep their schedule, because the locked bench's ``timer`` run expects
neighbouring timeouts of a catch-up at least six cycles apart. A try that also shortened the
expiry failed that run (``order 77: expected 1 fills``).

After
-----

On commit d74863a the four runs pass in both simulators. ``insert_rate`` gives 1,500 fills and
1,500 responses in 6,000 cycles (500.0 per 1,000), and its 48-fill bursts run at 100% of the slot
rate at ``TICK_SHIFT`` 4, 5 and 8. The locked bench's workload run stays at 500 per 1,000.

A scratch bench, not committed, measured the longer bursts that the specification quotes: six
bursts of four-lot orders against one-lot entries of distinct LPs for each setting, hold windows
20 + LP ticks, no answers, the rate taken after the twelfth fill.

===========  ===============  ===============  ========================
TICK_SHIFT   depth 24         depth 40         before (depth 24 / 40)
===========  ===============  ===============  ========================
4            70.1%            67.7%            26.8% / 29.1%
5            88.2%            86.2%            33.8% / 33.9%
8            100.0%           100.0%           40.0% / 40.6%
===========  ===============  ===============  ========================

The same bench, with the sustained input over 60,000 cycles, gave 499.97 and 499.98 events per
1,000 at depths 24 and 40. At ``TICK_SHIFT`` 8 all 118 inserts into another slot came two cycles
apart; at 4, 290 of 371 did and most others eight, where an expiry came between.

Timing
------

Synthesis's own estimate with fan-out wires, before any repair, missed the clock by 169 ps with
the new timer against 85 ps without it, with the worst paths from ``u_timer.job`` to
``u_timer.state`` through the deadline compare. The layout closes it. Placed and routed globally
on the installed kit, the RTL with the first two fixes and the guard had a worst setup slack of
+41.5 ps and hold of +10.0 ps; with the timer fix as well, +31.8 ps and +10.0 ps.

Not checked here: the depth-40 runs of ``llme_faults_tb`` itself (the bench cannot set the
parameter), and the scratch bench's figures with any other hold pattern.
