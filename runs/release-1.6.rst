release-1.6: three faults mended and the quantity guard in the RTL, base and late signed off
============================================================================================

.. image:: img/release-1.6.png
   :width: 400

.. image:: img/release-1.6-late.png
   :width: 400

Release 1.6 mends the hang with every pending id open, the fill tags repeated after ``rst_n`` and
the timeout wheel's insert rate (run faults-01), and takes release 1.5's quantity guard into the
RTL, so both handed-over databases have it from synthesis. The figures below come from the steps
of ``make signoff`` run one by one in the working checkout, under signoff 1.6d, with ``build``
linked to a folder that the session started empty: synthesis and the base layout (run
route-09), the base's own checks and whole sign-off, the late ECO (run eco-03) with its change
check and own checks, the late whole sign-off, and the hand-off views. Every input of those
stages is committed at efc3959, and a stage ran again only when the content of its inputs
changed. The late ECO was run a second time after a comment of its script changed and gave the
same DEF (MD5 ``607e1b0f...``). The late sign-off ran beside the end of the base's, which the
memory allowed (42 GB at the most of 47). A ``make signoff`` on a clean clone was not run for
this release.

The pictures are the routed base layout (``build/base/layout/final.png``) and what the late ECO
changed (``build/late/layout/changes.png``: banned cells swapped in light grey, the gates of
rebuilt cells red, cells that repair added, resized or moved blue).

Base
----

Synthesis gave 82,237 cells and the layout 107,146 placed standard cells, 1,334 of them spares in
58 full clusters, on the outline of release 1.3 (225.45 by 151.74 um). The scan netlist fills
51.95% of the core. Detailed routing left two violations, which its repair cleared by moving one
cell (run route-09). Every own check passed: equivalence with the RTL, the layout and floorplan
check, scan flush of all 16 chains (3,332 shift cycles), the four-state reset check on RTL and
netlist, latency 5 to 6 cycles against 7, port-register skew against 30 ps (worst 14.1 ps at SS,
``fill_`` registers), the mutant traces, the report buffer test, the clock-gate report (352
gates, 74.8% of ``clk`` flops gated), the spare report (worst distances 22.81 and 33.89 um
against 25 and 40), the guard's 14 faults (all caught), SLVT share 14.95%, and every broken case
failed as it must. The whole sign-off gave::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  crossings    7 of 7 items passed, 171 s
   PASS  lvs          7 of 7 items passed, 621 s
   PASS  bench        16 of 16 items passed, 878 s
   PASS  slack        42 of 42 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1575 s
   PASS  routing      6 of 6 items passed, 2040 s
   PASS  drc          3 of 3 items passed, 2165 s
   PASS  mutants      2 of 2 items passed, 2567 s
   PASS  sdc          21 of 21 items passed, 3526 s
   figures: bench_events_per_kcycle=500 bench_taker_to_fill_cycles=6 synth_cells=82237
     die_area_um2=34210 core_area_um2=32599 cell_area_um2=13391 wire_length_um=7.8492e+05
     power_mw=36.188 period_ns=1.111 setup_slack_ns=0.056262 hold_slack_ns=0.0081
   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
     faults, record

Other figures of the report: port-register skew 16.3 ps at SS against 55.55 ps, clock slew
24.4 ps at TT against 60 ps, IR drop 0.73% (VDD) and 0.69% (VSS) against 2%, 0 router
violations, opens and shorts, 88,685 stock DRC markers (not judged), and mutants 26 of 30 and 16
of 20. The hand-off views were written and checked: every port figure of the Liberty at SS, TT and
FF within 2.0 ps of flat timing (largest difference 0.65 ps).

Late
----

The ECO took the routed base database to the late kit update in two repair rounds, with the base
flow's 10 ps hold margin (run eco-03). Of the 107,146 standard cells at the start, 23,579 were
banned and were replaced (23,459 swapped in place, 120 rebuilt from 340 cells), and 3,143 of the
83,567 others changed (3,142 hold buffers added, one port buffer resized): 3.761% against the
limit of 8%, no banned cell left, and none of the 1,334 spares changed. The run's own checks
passed: the change report, equivalence of the late netlist with the base's synthesized netlist,
the layout check, scan flush, the reset and latency checks on the netlist, port-register skew
(worst 14.6 ps at SS), SLVT share 14.59%, and the spare report (worst distances 24.41 and 33.89
um). The whole sign-off gave::

   PASS  frozen       5 of 5 items passed, 368 s
   PASS  equiv        6 of 6 items passed, 448 s
   PASS  slack        42 of 42 items passed, 1112 s
   PASS  bench        16 of 16 items passed, 1789 s
   PASS  ir           2 of 2 items passed, 2284 s
   PASS  routing      6 of 6 items passed, 3148 s
   PASS  sdc          21 of 21 items passed, 3253 s
   PASS  drc          3 of 3 items passed, 3286 s
   PASS  mutants      2 of 2 items passed, 3670 s
   figures: bench_events_per_kcycle=500 bench_taker_to_fill_cycles=6 synth_cells=82237
     die_area_um2=34210 core_area_um2=32599 cell_area_um2=13795 wire_length_um=7.9037e+05
     power_mw=36.868 period_ns=1.111 setup_slack_ns=0.020182 hold_slack_ns=0.005628
     eco_changed_cells_pct=28.879
   SIGNOFF PASS llme_slice-late: 29 passed; not applicable: antenna, rebuilt, levels, faults,
     record

The frozen check found 0 changes of the clock tree, ports, pins, pin order and outline. Its
count of changed cells (3,482 added, 120 removed, 23,460 resized, 3,881 moved, 28.879% in the
command's formula) counts the banned swaps and the rebuilt cells, which the specification's share
leaves out. Port-register skew 17.2 ps at SS, clock slew 24.6 ps at TT, IR drop 0.73% and 0.69%,
110,508 placed standard cells, 89,766 stock DRC markers. The late hand-off views were written and
checked (``make handoff``: 14 files, the LEF against the netlist and die, and the Liberty at
SS, TT and FF within 2.0 ps of flat timing, largest difference 0.72 ps), and the broken cases of
``handoff-check-test`` and ``eco-check-test`` (21) failed as they must.

What changed against release 1.5
--------------------------------

====================================  =========================  =========================
figure                                release 1.5 (base / eco2)  release 1.6 (base / late)
====================================  =========================  =========================
setup slack at SS, sign-off           +78.0 / +47.5 ps           +56.3 / +20.2 ps
hold slack at FF, sign-off            +8.3 / +4.6 ps             +8.1 / +5.6 ps
power on the workload at SS           36.3 / 37.0 mW             36.2 / 36.9 mW
placed standard cells                 106,903 / 107,541          107,146 / 110,508
standard-cell area                    13,293 / 13,498 um2        13,391 / 13,795 um2
spare cells, clusters                 1,357, 59                  1,334, 58
sustained rate, one window per LP     about 405 per 1,000        500 per 1,000 (faults-01)
sustained rate, workload run          500 per 1,000              500 per 1,000
mutants, all and control              26 of 30, 15 of 20         26 of 30, 16 of 20
====================================  =========================  =========================

Open or unchecked
-----------------

- A clean-clone ``make signoff`` was not run for this release; the runs above used the same
  commands on the same committed inputs in the working checkout.
- The late ECO changes 3.76% of the cells against 0.52% without a hold margin (run eco-03). A
  margin between 0 and 10 ps was not tried.
- The order of waiting orders is the lowest context first, not the order in which they began to
  wait, so a high-numbered waiting order can be passed over while lower ones keep waiting. The
  documents say so; no bound on that wait is stated or tested.
- ``resume_wait`` and ``resume_timeout`` exercise a wait made by a reject and by a timeout; a
  fourth excluded LP while an order waits, and the ``ORDER_END`` of a resumed order, are not
  exercised by a bench run.
- The record memory's power-up content is modelled in the four-state runs as random words
  (``+sram_random_power_up``); the design's first generation after power-up depends on it.
- The timer's burst figures in the specification come from a scratch bench that is not
  committed (run faults-01); the committed bench measures 48-fill bursts only.
- Mutants 19, 24, 27 and 30 (all modules) and 90, 95, 105 and 106 (control) survive, with the
  verdicts in tb/mutants.rst. Mutant 106's verdict rests on the bench runs alone.
- The DRC stock markers are not judged, and SRAM timing and power are estimates on the kit's
  typical-only fakeram views.
- The floorplan, pin and macro placement are release 1.3's; nothing of them was revisited for
  the new RTL.

