release-1.7: no resume after an order's end, base and late signed off from a clean clone
========================================================================================

.. image:: img/release-1.7.png
   :width: 400

.. image:: img/release-1.7-late.png
   :width: 400

Release 1.7 mends the resume of an order that its fourth excluded LP had ended (run faults-02)
and keeps 5 ps of setup in hand in the late ECO's repair rounds (run eco-04). The figures below
come from one ``make signoff`` on a clean clone of commit e170aa5 under signoff 1.6d, with
``build`` linked to an empty folder and nothing else running beside it: synthesis and the base
layout, the base's own checks and whole sign-off, the late kit and ECO with its change check and
own checks, the late whole sign-off, and the hand-off views of both. It took 8,786 s (2 h 26 min).

The clean clone's synthesized netlist and base DEF are identical to those that the working
checkout had built from the same inputs before (MD5 ``4ff47121...`` and ``8f765c38...``), and so
is the late DEF (``df9d5b96...``).

The pictures are the routed base layout (``build/base/layout/final.png``) and what the late ECO
changed (``build/late/layout/changes.png``: banned cells swapped in light grey, the gates of
rebuilt cells red, cells that repair added, resized or moved blue).

Base
----

Synthesis gave 84,809 cells, 2,565 more than release 1.6's RTL gives with the same tools
(tools/README.rst). The layout has 110,273 placed standard cells, 1,357 of them spares in 59 full
clusters (one fill cluster more than release 1.6), on the outline of release 1.3. The scan
netlist fills 52.29% of the core. Detailed routing closed with 0 violations and needed no repair.
Every own check passed: equivalence with the RTL, the layout and floorplan check, scan flush of
all 16 chains (3,332 shift cycles), the four-state reset check on RTL and netlist, latency 5 to 6
cycles against 7, port-register skew against 30 ps (worst 24.8 ps at SS), the mutant traces (now
with mutant 109), the report buffer test, the clock-gate report (352 gates, 74.8% of ``clk``
flops gated), the spare report (worst distances 22.16 and 32.90 um against 25 and 40), the
guard's 14 faults (all caught), SLVT share 14.49%, and every broken case failed as it must. The
whole sign-off gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  crossings    7 of 7 items passed, 341 s
   PASS  lvs          7 of 7 items passed, 591 s
   PASS  bench        16 of 16 items passed, 662 s
   PASS  slack        42 of 42 items passed, 1182 s
   PASS  ir           2 of 2 items passed, 1296 s
   PASS  routing      6 of 6 items passed, 2002 s
   PASS  drc          3 of 3 items passed, 2160 s
   PASS  mutants      2 of 2 items passed, 2607 s
   PASS  sdc          21 of 21 items passed, 4235 s
   figures: bench_events_per_kcycle=500 bench_taker_to_fill_cycles=6 synth_cells=84802
     die_area_um2=34210 core_area_um2=32599 cell_area_um2=13523 wire_length_um=7.93e+05
     power_mw=36.348 period_ns=1.111 setup_slack_ns=0.057779 hold_slack_ns=0.007188
   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Other figures of the report: port-register skew 24.7 ps at SS against 55.55 ps, clock slew 25.2 ps
at TT against 60 ps, IR drop 0.73% (VDD) and 0.69% (VSS) against 2%, 0 router violations, opens and
shorts, 90,134 stock DRC markers (not judged), coverage 99.0% of lines and 98.3% of branches by the
locked bench alone, and mutants 26 of 30 and 15 of 20. The base hand-off views were written and
checked: 13 files, the LEF against the netlist and die, and every port figure of the Liberty at SS,
TT and FF within 2.0 ps of flat timing (largest difference 0.67 ps).

Late
----

The ECO took the routed base database to the late kit update in two repair rounds, with the base
flow's 10 ps hold margin and 5 ps of setup in hand (run eco-04). Of the 110,273 standard cells at
the start, 26,499 were banned and were replaced (26,344 swapped in place, 155 rebuilt from 432
cells), and 3,313 of the 83,774 others changed (3,309 hold buffers and other repair cells added,
4 resized): 3.955% against the limit of 8%, no banned cell left, and none of the 1,357 spares
changed. The run's own checks passed: the change report, equivalence of the late netlist with the
RTL, the layout check, scan flush, the reset and latency checks on the netlist, port-register
skew (worst 27.0 ps at SS), SLVT share 14.10%, and the spare report (worst distances 22.16 and
32.91 um). The whole sign-off gave::

   PASS  equiv        6 of 6 items passed, 352 s
   PASS  bench        16 of 16 items passed, 352 s
   PASS  frozen       5 of 5 items passed, 444 s
   PASS  slack        42 of 42 items passed, 825 s
   PASS  routing      6 of 6 items passed, 1819 s
   PASS  ir           2 of 2 items passed, 1956 s
   PASS  drc          3 of 3 items passed, 2232 s
   PASS  mutants      2 of 2 items passed, 2673 s
   PASS  sdc          21 of 21 items passed, 3419 s
   figures: bench_events_per_kcycle=500 bench_taker_to_fill_cycles=6 synth_cells=84802
     die_area_um2=34210 core_area_um2=32599 cell_area_um2=13934 wire_length_um=7.9897e+05
     power_mw=37.1 period_ns=1.111 setup_slack_ns=0.031702 hold_slack_ns=0.012018
     eco_changed_cells_pct=31.16
   SIGNOFF PASS llme_slice-late: 29 passed; not applicable: antenna, rebuilt, levels, faults,
     record

The frozen check found 0 changes of the clock tree, ports, pins, pin order and outline. Its
count of changed cells (3,741 added, 155 removed, 26,348 resized, 4,117 moved, 31.16% in the
command's formula) counts the banned swaps and the rebuilt cells, which the specification's share
leaves out. Port-register skew 26.7 ps at SS, clock slew 25.6 ps at TT, IR drop 0.73% and 0.69%,
113,859 placed standard cells, 90,707 stock DRC markers. The late hand-off views were written and
checked (14 files, the LEF against the netlist and die, and the Liberty at SS, TT and FF within
2.0 ps of flat timing, largest difference 0.71 ps), and the broken cases of
``handoff-check-test`` and ``eco-check-test`` (21) failed as they must.

What changed against release 1.6
--------------------------------

====================================  =========================  =========================
figure                                release 1.6 (base / late)  release 1.7 (base / late)
====================================  =========================  =========================
setup slack at SS, sign-off           +56.3 / +20.2 ps           +57.8 / +31.7 ps
hold slack at FF, sign-off            +8.1 / +5.6 ps             +7.2 / +12.0 ps
power on the workload at SS           36.2 / 36.9 mW             36.3 / 37.1 mW
cells after synthesis                 82,244                     84,809
placed standard cells                 107,146 / 110,508          110,273 / 113,859
standard-cell area                    13,391 / 13,795 um2        13,523 / 13,934 um2
spare cells, clusters                 1,334, 58                  1,357, 59
late ECO: rounds, cells changed       2, 3,143 (3.761%)          2, 3,313 (3.955%)
mutants, all and control              26 of 30, 16 of 20         26 of 30, 15 of 20
====================================  =========================  =========================

Open or unchecked
-----------------

- Synthesis spent 2,565 cells more on the mended RTL than on release 1.6's, for one added term.
  Its estimate's latest path moved into the timer; the cells were not traced unit by unit.
- Sign-off's setup slack on the late layout is 15 to 25 ps above the flow's own report at SS
  (runs eco-03, eco-04); the cause was not traced.
- The waiting list serves the lowest context first, and no bound on a waiting order's wait is
  stated or tested.
- ``resume_end`` covers a fourth excluded LP while an order waits. The ``ORDER_END`` of a
  resumed order is still exercised by no bench run, ``llme_faults_tb`` runs at depth 24 only, and
  which context a new order takes is not visible at the ports (run faults-02).
- Mutants 19, 24, 27 and 30 (all modules) and 90, 95, 105, 106 and 109 (control) survive, with
  the verdicts in tb/mutants.rst. The verdicts of mutants 106 and 109 rest on the bench runs and
  on reasoning, with no proof.
- The record memory's power-up content is modelled in the four-state runs as random words
  (``+sram_random_power_up``).
- The timer's burst figures in the specification come from a scratch bench that is not
  committed (run faults-01).
- The DRC stock markers are not judged, and SRAM timing and power are estimates on the kit's
  typical-only fakeram views.
- The floorplan, pin and macro placement are release 1.3's; nothing of them was revisited for
  the new RTL.
