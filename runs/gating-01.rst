gating-01: the clock gates change nothing at the ports
======================================================

Release 1.3 puts 345 new clock gates into the RTL (specification, Clock gating): 337 in front of
register groups in the timer, APB registers, match unit, pending records, contexts and report
path, and one in front of each SRAM clock pin (two on the report queue). Every gated group must
load in exactly the cycle and with exactly the value that it loads without its gate. This run
collects what shows it, against the RTL of commit c50d2cf, which is release 1.2's RTL with the
price guard folded in.

Testbench and own checks
------------------------

The locked testbench passes all eleven runs on the gated RTL (``signoff run --only
lock,design,bench,coverage``), with 500 events per 1,000 cycles and 6 cycles from a taker order
to its first fill, as before. Coverage is 99.75% of lines and 99.60% of branches. The four-state
reset check and the latency check pass on the RTL (first fills after 5 to 6 cycles against the
bound of 7). Each unit's gates were also run on their own, on top of c50d2cf, with the same
results.

Port traces
-----------

The mutant port-trace machinery (``scripts/mutant_trace.py``) builds the bench with a trace of
every output port and compares two RTL copies cycle by cycle in every bench run. We gave it a
patch that turns the gated RTL back into c50d2cf's and asked for the same trace, from an
all-ones start (the sign-off's mutant runs) and from an all-zeros start:

=============================================  ==============  ===============================
gates                                          runs per start  result
=============================================  ==============  ===============================
timer and APB registers (329 gates)            11              same in every cycle, both starts
match unit (5 gates)                           11              same in every cycle, both starts
pending, context, report staging (3 gates)     11              same in every cycle, both starts
SRAM macros (8 gates)                          11              same in every cycle, both starts
all of them together                           11              same in every cycle, both starts
=============================================  ==============  ===============================

``make release-trace`` repeats the last row from committed files, in CI and in the base's sign-off
steps. A control of the same machinery, an arrival-counter enable that skips its steps, differed
as it must.

Equivalence
-----------

The synthesized netlist of the gated RTL is proved equal to that RTL by our own equivalence run
and by the sign-off's, as every netlist of the flow is. We also tried to prove it equal to the
RTL of c50d2cf, which would show the same thing as the traces for every input sequence. The
equivalence tool could not do it:

- Against c50d2cf as it stands, the verdict was not equivalent. The only points that differed
  were the seven macros' clock pins, which the tool compares at the macro's boundary, where a
  gated clock and a free clock are different signals although a macro with its chip enable low
  ignores the edge. 8,612 registers found no partner, and 1,259 points resting on them were not
  compared in full. Reading the gates as enables (the tool's ``clock_gates`` setting) gave the
  same result.
- Against c50d2cf with the SRAM gates of commit 05d2753 added, so that the macro pins match, no
  point differed, but 8,604 registers still found no partner and the verdict was inconclusive
  (exit 2, "no relation between the registers was found; name the reset").
- With the reset named and the gates read as enables, the run was still searching after 25
  minutes and was stopped, without a verdict, to free the machine for the release run.

The first unpaired register named in the log is the timer's ``queue_id[0]``, which the gated RTL
keeps in a generate block as ``g_queue_entry[0].queued_id``. The deadlines and hold windows were
renamed the same way (``g_deadline[id].value`` for ``deadline[id]``), which accounts for about
4,000 of the unpaired registers, and the rest are most likely groups that now sit behind a
gate. The port traces stand in for this
proof. They cover the bench's stimulus only, not every input sequence.

Not done: a trace or proof of the late variant's netlist against release 1.2's. The late
netlist is proved equal to the gated RTL by the ECO's own equivalence run and by the sign-off.
