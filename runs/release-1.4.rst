release-1.4: spare cells on both kits from a clean checkout
===========================================================

.. image:: img/release-1.4.png
   :width: 400

``make signoff`` ran on a clean checkout of commit 518a433, with ``build`` linked to an empty
folder, under signoff 1.6d, and nothing else ran beside it. Release 1.4 is a new revision of the
layout: 59 clusters of spare cells are planned on the globally placed layout, tied, scanned,
legalised and fixed, and kept by the late ECO (runs spares-01 and route-08). The reset
synchronizers' bypass is built from kit cells (run crossing-01), the report unit's buffer check
waits for the first reset (run reset-01), and synthesis runs at effort high (run synth-04).

First attempt
-------------

A first release run on commit d5b88f6 was stopped 25 minutes into the base's whole sign-off,
because its grid check failed::

   FAIL  grid         6 of 7 items passed, 459 s
         fail pins: 926660 supply pins are on no net of their kind (global_connect ties cells
         that were added late): FILLER_0_1001/VDD, ...

The placement stage's new loop that keeps each port net as ``buffer_ports`` leaves it had also
set dont_touch on ``VDD`` and ``VSS``, and ``global_connect`` skips a dont_touch net, so every
cell added after placement was left without supply pins (run route-08). The loop now leaves the
supply nets out (commit 518a433), and the release run was started again from an empty folder.

Base
----

Synthesis (83,093 cells) and layout took about 16 minutes and gave the layout of run route-08
exactly: setup +61.7 ps at SS and hold +8.3 ps at FF in our reports, 106,903 standard cells. Every
own check passed: equivalence with the RTL, the layout and floorplan check (52.17% of the core on
the scan netlist), scan flush of all 16 chains (3,353 shift cycles), the four-state reset check on
RTL and netlist, latency 5 to 6 cycles against 7, port-register skew 14.3 ps at SS and 11.3 ps at
FF against 30 ps, the mutant traces, the trace against release 1.3's RTL (the same in every cycle
of all eleven runs from both starts), the report buffer test, the clock-gate report (352 gates,
74.3% of ``clk`` flops gated), the spare report, SLVT share 20.28%, and every broken case failed
as it must. The spare report on the routed base:

.. code-block:: text

   1357 spare cells in 59 clusters, 59 full; 105546 other standard cells
               nearest  second
   max           21.55   33.57
   limit         25.00   40.00
   over limit        0       0
   clk 114 flops, pclk 4 flops (clusters 46 and 47)

The whole sign-off gave::

   PASS  crossings    7 of 7 items passed, 522 s
   PASS  lvs          7 of 7 items passed, 959 s
   PASS  electrical   13 of 13 items passed, 1587 s
   PASS  slack        42 of 42 items passed, 1599 s
   PASS  power        4 of 4 items passed, 2469 s
   PASS  ir           2 of 2 items passed, 2892 s
   PASS  drc          3 of 3 items passed, 3836 s
   PASS  mutants      2 of 2 items passed, 4302 s
         note: all: 80.0% by the design's own bench alone, which is what binds at a release
         note: nothing fails under the pending row llme_slice:mutants:all in signoff 1.6d: remove
         the row if its fault is mended
   PASS  clocks       16 of 16 items passed, 6008 s
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=13293 power_mw=36.254 setup_slack_ns=0.078009 hold_slack_ns=0.008262
   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The mutant draws catch 26 of 30 and 15 of 20 (tb/mutants.rst). Survivor 24's set-aside proof
still stops at the command's CPU limit, but the draw meets its bar without it, so the ``tool:``
row of release 1.3 is no longer needed and was removed after the run (commit a74ea01).
The spare cells draw 0.10 mW on the workload at SS, 0.099 mW of it in the 118 spare flops'
clock pins, by the sign-off's instance table; the share of the clock tree that drives them is not
separated.

Late
----

The ECO on the new base replaced 23,203 banned instances (23,047 swapped in place, 156 rebuilt
from 462 gates) and changed 332 of the other 83,700 cells (0.397% against 8%), all of them hold
buffers. It left all 1,357 spares unchanged, no banned instance is left, the 7 macros and 772
pins are where the base has them, and equivalence with the RTL passed. Our reports give setup
+19.5 ps and hold +5.1 ps. The own checks passed: layout check, scan flush of 16 chains, reset
and latency checks, port-register skew, SLVT share 20.19%, and the spare report (the same 59 full
clusters, worst distances 21.55 and 33.57 um). The late whole sign-off gave::

   PASS  crossings    7 of 7 items passed, 402 s
   PASS  slack        42 of 42 items passed, 1470 s
   PASS  power        4 of 4 items passed, 2324 s
   PASS  ir           2 of 2 items passed, 3743 s
   PASS  drc          3 of 3 items passed, 4238 s
   PASS  mutants      2 of 2 items passed, 4691 s
   PASS  clocks       16 of 16 items passed, 5504 s
   figures: ... cell_area_um2=13498 power_mw=36.984 ...
   SIGNOFF PASS llme_slice-late: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

The hand-off views of both variants were built and checked, and every broken case of the ECO and
hand-off checks failed as it must. The whole run took 3 h 46 min. The routed DEFs have MD5 sums
43fc27ad... (base) and daedf75b... (late).

Figures
-------

==============================  =================  =================  =================
figure                          release 1.3        base               late
==============================  =================  =================  =================
setup at SS, hold at FF         +94.2 / +6.7 ps    +78.0 / +8.3 ps    +47.5 / +4.6 ps
  (release 1.3 late)            +81.3 / +2.7 ps
power on the workload at SS     35.8 / 36.4 mW     36.3 mW            37.0 mW
standard cells                  103,567 / 104,629  106,903            107,541
standard-cell area              12,995 / 13,198    13,293 um2         13,498 um2
spare cells, their power        none               1,357, 0.10 mW     1,357, 0.10 mW
worst spare distances           none               21.6 / 33.6 um     21.6 / 33.6 um
crossings, entries              7,405, 10          3,190, 7           3,190, 7
SLVT share                      11.77 / 11.69%     20.28%             20.19%
port-register skew at SS        22.8 / 24.1 ps     13.4 ps            14.7 ps
ECO changes, spares changed     0.909%             (start)            0.397%, 0
==============================  =================  =================  =================

What stays open
---------------

- Without the spares the layout has 1,979 cells and 127 um2 more than release 1.3 on base
  (1,555 and 129 um2 on late), against the target that only the spares may add. Synthesis adds
  354 cells and 33 um2 of it, the rest is repair. Nothing was changed in the flow to win it back.
- Late setup fell from +81.3 to +47.5 ps and base setup from +94.2 to +78.0 ps. Late hold is
  +4.6 ps (release 1.3: +2.7 ps), positive but thin.
- The SLVT share rose to 20.3%, inside its limit of 35%; which layout step adds it was not
  looked into.
- The spare tie nets hold 21 and 27 inputs. The electrical check passed them, and no tie net was
  split.
- The placed utilization figures of the release run's own log left out tie cells; the layout
  check was corrected after the run (commit cc2c73c) and gives 49.00% and 48.37% on the released
  base.
- Unchanged from release 1.3: the DRC deck on 74 of 368 windows with about 90,000 stock-rule
  markers not judged, SRAM paths and power are estimates on fakeram views, hand-off Liberty
  compared at one table point, the generation wrap not reachable in a bench run, and the bench's
  eleven runs at 44 s against design.json's 40 s.
- The metal-only procedure in the integration notes has not been tried: this release makes no
  fix.
