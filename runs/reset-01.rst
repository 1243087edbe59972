reset-01: the report buffer check before the first reset
========================================================

When every register and memory starts at all ones, the ``reset_traffic`` run of the locked bench
stops in the RTL assertion ``u_report.buffer_bound`` at 1.668 ns, which is the second clock edge.
That is 44 ns before ``rst_n`` is first asserted. We built the bench with assertions on in the
simulator's Verilator interface. The build was the same as the one in ``tools/mutant_trace.sh``,
except that it keeps the assertions, which that script leaves out. Each run was started with
``+verilator+seed+1 +verilator+rand+reset+1`` (all ones) or ``+verilator+rand+reset+0`` (all
zeros), ``+test=NAME +period_ns=1.111``. The RTL was from commit ebdab44. Before the change, only
the all-ones start of ``reset_traffic`` failed. Its bench never reached a verdict, because the
simulator stopped at the failed assertion (``llme_report.sv`` line 240).

Cause
-----

This run deliberately starts from whatever state the flops hold. It drives ``rst_n`` high at time
0, toggles the inputs for 40 cycles, and only then pulses ``rst_n`` and ``presetn`` together. From
all ones, both flops of the core reset synchronizer start at 1. Their asynchronous clear acts only
when ``rst_n`` falls, so ``core_rst_n`` reads as released and ``rst`` inside ``u_report`` stays
low from time 0. At the first A cycle we see the following unit state, which comes straight from
the start values and is outside the unit's legal range:

====================  ======  =================================================
signal                value   why
====================  ======  =================================================
``rst_n`` pin         1       the run starts released
synchronizer flops    1, 1    start state, so ``rst`` = 0
``phase_b``           0       so ``pushing`` = 1
``buffered_count``    3       start state; the buffer has two entries
``report_valid``      00
``queue_count``       62      start state less one read; 32 or more, so ``take`` = 0
====================  ======  =================================================

``waiting_count - take`` is 3, over ``REPORT_BUFFER`` (2), so the check fails. Its only guard was
``disable iff (rst)``, so it is live from time 0 whenever the start state says that the reset
has been released. With the error limit raised, the run fails at nine A cycles between 1.668 and
35.028 ns (bench cycles 2 to 32). ``rst_n`` falls at 45.592 ns (cycle 41), and at the next
edge ``rst`` clears ``buffered_count``, ``writer_busy`` and every queue count. From then on
nothing fails, and the run passes with the same figures as from zeros: 802 fills, 1,309 reports
and 516 orders.

From all zeros, the synchronizer flops start at 0. ``rst`` is then high for the first two edges,
and the start state acts as a reset. The sign-off command's bench runs start at zeros as well,
because the simulator's default start applies when no start is given. The other ten runs of the
bench all assert ``rst_n`` at time 0, before the first edge. So this is a check that is live
before the unit has been reset. It is not a fault of the design. After a reset, no run overflows
the buffer, and the reset clears every count that the check reads.

Fix
---

The check in ``rtl/llme_report.sv`` now stays off until the first clock edge at which ``rst`` is
high. Under ``ifndef SYNTHESIS`` an ``initial`` process clears ``reset_seen``, waits for
``@(posedge clk iff rst)`` and sets it, and the assertion is disabled on ``rst ||
!reset_seen``. The flag is cleared by the process on purpose. A flag that the start state sets
(a plain register with no start value) would read 1 from all ones, so the check would be live
before any reset. Because synthesis defines ``SYNTHESIS``, it sees neither the flag nor the
assertion. The reference netlist that synthesis writes of ``llme_report`` for equivalence is the
same before and after the change.

``make report-bound-test`` runs a new bench of the report unit alone
(``tests/reset/llme_report_bound_tb.sv``) on the reset check's simulator command, from an
unknown start. The bench runs in three steps:

- Before any reset, it offers two reports in every slot with nothing read, so the buffer
  overflows from any start. This step must not fire the check.
- After reset, it sends 3,000 cycles of traffic within the arbiter's rule, with the reader
  stalled in bursts. The buffer must reach its bound of two, and every report must come out
  stamped and in order.
- Only in the overflow run, it then offers two reports in three slots running, with the queue
  empty. This leaves three reports in the buffer once.

The traffic run must pass with the check silent. The overflow run must reach its end, with the
check failing exactly once. Four broken copies in ``tests/cases/report_bound`` must each make the
test fail:

.. code-block:: text

   traffic: report bound: 1000 reports offered, 1000 came out, buffer at most 2
   overflow: report bound: the slot ending at cycle 3097 leaves three reports in the buffer
   overflow: report bound: overflow run ended with 0 errors
   tests/cases/report_bound/check_removed.sh: fails as it should (the bound check did not fire on the overflow)
   tests/cases/report_bound/flag_from_start_state.sh: fails as it should (the bound check fired in the traffic run)
   tests/cases/report_bound/never_armed.sh: fails as it should (the bound check did not fire on the overflow)
   tests/cases/report_bound/unguarded.sh: fails as it should (the bound check fired in the traffic run)

The simulator logs the failure of ``llme_report_bound_tb.dut.buffer_bound`` once, at
3,443.308 ns. That is the edge of cycle 3097 on the bench's 1.112 ns clock, as the bench
predicts. We also ran the target against the real RTL with the flag never set. It stopped with ``FAIL: the bound check did not fire on the overflow``. By hand we started
the simulator's two-state modes at 1 and at 0 for ``llme_report``, which the target cannot do
(see below). The fixed RTL passed both, with the check firing once in the overflow run. The copy
whose flag is left to the start state fired 20 times before reset from ones, but not from zeros.

Results
-------

=================================================  ==================================  ==================
run                                                before (ebdab44)                    after
=================================================  ==================================  ==================
``reset_traffic``, all ones, assertions on         fails at 1.668 ns, before reset     passes, 0 failures
``reset_traffic``, all zeros, assertions on        passes                              passes
other 10 bench runs, each start, assertions on     pass                                pass
``signoff run ... --only lock,design,bench -j 4``  not rerun                           lock, design and bench pass (15 of 15 bench items, 500 events per 1,000 cycles, 6 cycles to fill)
``make reset-check-rtl latency-check-rtl``         not rerun                           PASS (fills after 5 to 6 cycles, bound 7)
``make mutant-trace release-trace``                not rerun                           PASS, every case as expected, release traces the same from both starts
``make report-bound-test``                         not present                         PASS, and each of the 4 broken cases fails
=================================================  ==================================  ==================

Not checked
-----------

The sign-off's coverage and mutant checks were not run. The guard's ``initial`` process is new
simulated code, which the coverage may count and the mutant draw may pick. The netlists, layout and equivalence were not rerun,
because the synthesis view has not changed. The all-ones and all-zeros runs of the locked bench
with assertions on were made by hand. None of the project's commands builds the bench that way,
and ``make report-bound-test`` runs only from the simulator's unknown start, because choosing
another start needs a simulator option that belongs in ``tools/``. CI does not run the new
target yet. The other RTL assertions (``one_grant_per_slot``, ``read_in_phase_a`` and the rest)
have the same ``disable iff (rst)`` form but did not fail in any run from either start. They were
not guarded.
