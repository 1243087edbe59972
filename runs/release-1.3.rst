release-1.3: the gated revision on both kits from a clean checkout
==================================================================

.. image:: img/route-07.png
   :width: 400

``make signoff`` ran on a clean checkout of commit ad0346e, with ``build`` linked to an empty
folder, under signoff 1.6d. Release 1.3 is a new revision: release 1.1's price guard is folded
into the RTL and the locked testbench, 345 clock gates are added (337 in front of register
groups, 8 in front of SRAM clock pins), the outline is derived again from the gated netlist, and
the late kit is taken by the same ECO on the new base (runs power-01, synth-03, gating-01,
route-07). The whole sign-offs ran six checks at a time. A CI run of the next commit (56575f1,
which adds only the specification's note on the reset bypass) ran beside the base's last
timing audit and the late ECO, and passed in 13 min 39 s.

First attempt
-------------

A first release run on commit 6385146 was stopped after 35 minutes of the base's whole sign-off,
because its crossing check failed::

   FAIL  crossings    8 of 9 items passed, 629 s
         fail unlisted/func: 3876 crossings with no [[crossing]] entry: rst_n (asynchronous) to
         u_window_bid.u_clock_gate.u_icg.ENA (clk).

Synthesis of the gated RTL built the core reset's test-mode bypass as one ``AOI222`` that also
holds the consensus term of ``rst_n`` and the synchronizer's second stage. With ``test_mode`` at
0 the term is covered by the second-stage term, so the pin never changes the reset except
through the synchronizer's clear, but the check traces structure. A timing query on that
layout with ``test_mode`` at 0 and the term's arc disabled found ``rst_n`` reaching only the
four synchronizer flops, the three ``port_ready`` registers and the gated output ports, all
listed before. Release 1.2's netlist built the same bypass from an ``AO21`` and a ``NOR2``,
without the term. We listed the path with that reason in ``signoff/llme_slice.toml`` (commit
ad0346e), and ``signoff run --only crossings`` on the same layout then passed 10 of 10. The
release run was started again from an empty folder on ad0346e.

Base
----

Synthesis and layout took about 5 minutes and gave the netlist and layout of runs synth-03 and
route-07 exactly (``final.def`` has the same MD5 sum, 01f8dccf...). Every own check passed:
equivalence with the RTL, the layout and floorplan check, scan flush of all 16 chains (3,329
shift cycles), the four-state reset check on RTL and netlist, latency 5 to 6 cycles against 7,
port-register skew 22.0 ps at SS and 15.1 ps at FF against 30 ps, the mutant traces (24, 18 and
29 the same as the RTL in every run), the trace against release 1.2's RTL (``make
release-trace``, the same in every cycle of all eleven runs from both starts), the clock-gate
report, SLVT share 11.77%, and every broken case failed as it must. The whole sign-off gave::

   PASS  crossings    10 of 10 items passed, 322 s
   PASS  slack        42 of 42 items passed, 1565 s
   PASS  power        4 of 4 items passed, 1817 s
   PASS  ir           2 of 2 items passed, 3672 s
   PASS  drc          3 of 3 items passed, 3797 s
   OPEN  mutants      1 of 2 items passed, 4348 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
         note: all: 76.7% by the design's own bench alone, which is what binds at a release
   PASS  clocks       16 of 16 items passed, 5386 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... power_mw=35.779 period_ns=1.111 setup_slack_ns=0.094244 hold_slack_ns=0.006736
   SIGNOFF OPEN llme_slice-base (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

The all-modules draw's survivors are 5, 15, 18, 24 and 29, each with its reason in
tb/mutants.rst and the ``tool:`` row. The set-aside proof of 24 (``spread24``, pdr) again ended
without an answer at the command's CPU limit.

Late
----

The ECO on the new base replaced 23,378 banned instances (23,247 swapped in place, 131 rebuilt
from 466 gates) and changed 729 of the other 80,189 cells (0.909% against 8%), 727 of them hold
buffers that the late kit's Liberty needs and 2 resizes. No banned instance is left, the 7
macros and 772 pins are where the base has them, and equivalence with the RTL passed. Our
reports give setup +62.8 ps and hold +3.5 ps. The own checks passed: layout check, scan flush of
16 chains, reset and latency checks, port-register skew 23.6 ps at SS and 16.0 ps at FF, SLVT
share 11.69%. The late ``final.def`` equals the one that the same steps made before the release
run (MD5 9b47d861...).

The late whole sign-off gave::

   PASS  frozen       5 of 5 items passed, 810 s
   PASS  power        4 of 4 items passed, 1777 s
   OPEN  mutants      1 of 2 items passed, 4254 s
   PASS  clocks       16 of 16 items passed, 4494 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN llme_slice-late (not signed off): 28 passed; open: mutants; not applicable:
   antenna, rebuilt, levels, faults, record

Its hold slack at FF is +2.7 ps (release 1.2: +3.2 ps), setup +81.3 ps, power 36.42 mW. Its
standard-cell area, 13,198 um2, is 0.6% over release 1.2's late 13,125 um2 because of the 727
hold buffers, so the area target is met on base only. The command's total change share,
banned cells included, is 27.1%, recorded without a bound. ``make handoff handoff-check-test
eco-check-test`` then built the views of both variants and passed every check: each Liberty view
within 0.67 ps of flat timing at every corner, and every broken case failed as it must. The
whole ``make signoff`` ended with exit 0 at about 08:33.

Figures
-------

==================================  ====================  ====================  ===================
figure                              release 1.2 (base)    base                  late
==================================  ====================  ====================  ===================
setup slack at SS (sign-off)        +88.4 ps              +94.2 ps              +81.3 ps
hold slack at FF (sign-off)         +8.9 ps               +6.7 ps               +2.7 ps
power on the workload at SS         53.77 mW              35.78 mW              36.42 mW
  clock network                     4.49                  3.80                  3.86
  sequential                        11.35                 7.08                  7.10
  combinational                     3.60                  3.45                  4.01
  macros (14.00 fixed)              34.32                 21.44                 21.44
power goal                          none                  48.3 mW, met          48.8 mW, met
port-register skew at SS            13.6 ps               22.8 ps               24.1 ps
clock slew at TT                    24.3 ps               24.9 ps               25.3 ps
IR drop VDD / VSS                   1.04 / 0.98%          0.73 / 0.69%          0.73 / 0.69%
die area                            34,948 um2            34,210 um2            34,210 um2
standard cells (sign-off)           103,926               103,567               104,629
standard-cell area                  13,007 um2            12,995 um2            13,198 um2
SLVT share (ours)                   9.18%                 11.77%                11.69%
clock gates, gated clk flops        7, 42.5%              352, 74.8%            352, 74.8%
coverage, lines and branches        99.75%, 99.61%        99.75%, 99.59%        99.75%, 99.59%
mutants, all and control            25 of 30, 15 of 20    25 of 30, 15 of 20    25 of 30, 15 of 20
==================================  ====================  ====================  ===================

The late release 1.2 column is not repeated here: its setup was +61.3 ps, hold +3.2 ps and power
54.28 mW.

Gates
-----

From ``reports/12_reports_SS.rpt`` of the base: the gated and ungated registers' insertion delays
have means of 293.6 and 296.3 ps, the SRAM pins 266.4 ps, and the registers' skew is 48 ps. The
256 deadline gates' enables have +161.3 ps of setup slack at SS after routing, the tightest
gate enables are the pending memories' at +149 ps, and every gate's enable hold slack at FF is
+48.9 ps or more (run route-07).

What failed, and what was not checked
-------------------------------------

- The all-modules mutant draw misses its bar by one (``tool:`` row). Without the extra bench it
  catches 23 of 30, which would bind under the command's release option.
- The equivalence of the gated RTL with release 1.2's could not be proved (run gating-01). The
  port traces stand in for it on the bench's stimulus.
- The SRAM gates' 13 mW rests on the fakeram views' clock energy, and every SRAM timing and power
  figure is an estimate.
- The late hold margin at FF stays thin, and the base's went from +8.9 to +6.7 ps with about
  2,650 more hold buffers.
- The DRC deck runs on 74 of 368 windows, and its 87,939 stock-rule markers are not judged.
- Mutant 107 of the control draw has identical traces but no argument. Control survivors 91 and
  95 rest on their written arguments.
- Run by hand from an all-ones start, the ``reset_traffic`` run of the locked bench trips the RTL
  assertion ``u_report.buffer_bound`` before reset has acted. The command's own runs pass, and
  this was not looked into further.
