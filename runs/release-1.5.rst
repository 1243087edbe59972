release-1.5: the quantity guard as a metal-only fix, from a clean checkout
==========================================================================

.. image:: img/release-1.4.png
   :width: 400

.. image:: img/eco2-01.png
   :width: 400

``make signoff`` ran on a clean checkout of commit 19d9078, with ``build`` linked to an empty
folder, under signoff 1.6d, and nothing else ran beside it. It rebuilt release 1.4's base and
late layouts from the committed files, checked that the late layout gives the committed digest of
release 1.4's, drew the quantity guard on it with spare cells and M1 to M5 alone (variant
``llme_slice-eco2``), and ran the three whole sign-offs and every own check. The run's two
pictures are byte for byte the committed ones shown above: the base's routed layout
(``build/base/layout/final.png``, release-1.4.png) and the fix's picture
(``build/eco2/layout/changes.png``, eco2-01.png: the die with the spare clusters in light grey
and the two used spares in black, and a 40 um window round each used cluster; red the cut and
new wiring, blue the tapped nets with their old wiring and new branch, green the tie nets).

Base
----

Synthesis (83,093 cells, 83,086 after the scan netlist's count) and layout took about 20
minutes and gave a routed DEF with release 1.4's MD5 sum, ``43fc27ad...``, so every figure of
the layout is release 1.4's: setup +78.0 ps at SS and hold +8.3 ps at FF by the sign-off,
106,903 standard cells, 13,293 um2. Every own check passed: equivalence with the RTL, the layout
and floorplan check (52.17% of the core on the scan netlist), scan flush of all 16 chains (3,353
shift cycles), the four-state reset check on RTL and netlist, latency 5 to 6 cycles against 7,
port-register skew 14.3 ps at SS and 11.3 ps at FF against 30 ps, the mutant traces, the trace
against release 1.3's RTL, the report buffer test, the clock-gate report (352 gates, 74.3% of
``clk`` flops gated), the spare report (59 full clusters, worst distances 21.55 and 33.57 um),
SLVT share 20.28%, and every broken case failed as it must. The whole sign-off gave::

   PASS  crossings    7 of 7 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 493 s
   PASS  lvs          7 of 7 items passed, 1261 s
   PASS  slack        42 of 42 items passed, 2474 s
   PASS  power        4 of 4 items passed, 2909 s
   PASS  ir           2 of 2 items passed, 3444 s
   PASS  drc          3 of 3 items passed, 3792 s
   PASS  mutants      2 of 2 items passed, 4369 s
   PASS  sdc          21 of 21 items passed, 6580 s
   figures: ... cell_area_um2=13293 power_mw=36.254 setup_slack_ns=0.078009 hold_slack_ns=0.008262
   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

The whole sign-off took 110 min (release 1.4's: about 100 min); the clock, exception,
constraint and SDC checks end last.

Late
----

The ECO gave a routed DEF with release 1.4's MD5 sum, ``daedf75b...``: 23,203 banned instances
replaced (23,047 swapped in place, 156 rebuilt from 462 gates), 332 of the other 83,700 cells
changed (0.397% against 8%), all hold buffers, 0 banned left, all 1,357 spares unchanged, and
the 7 macros and 772 pins where the base has them. Equivalence with the RTL passed, and so did
the own checks: layout check, scan flush of 16 chains, reset and latency checks, port-register
skew (15.5 ps at SS, 11.4 ps at FF), SLVT share 20.19% and the spare report (worst distances
21.55 and 33.57 um). The whole sign-off (86 min) gave::

   PASS  frozen       5 of 5 items passed, 793 s
   PASS  slack        42 of 42 items passed, 1208 s
   PASS  power        4 of 4 items passed, 1557 s
   PASS  ir           2 of 2 items passed, 3246 s
   PASS  drc          3 of 3 items passed, 4066 s
   PASS  mutants      2 of 2 items passed, 4521 s
   PASS  sdc          21 of 21 items passed, 5172 s
   figures: ... cell_area_um2=13498 power_mw=36.984 setup_slack_ns=0.047466 hold_slack_ns=0.004628
   SIGNOFF PASS llme_slice-late: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

The hand-off views of base and late were built and checked (LEF pins and size, Liberty within
0.61 ps of flat timing at every corner), and every broken case of the ECO and hand-off checks
failed as it must.

Eco2
----

``make eco2-src`` applied the two patches to a copy of the RTL and bench, and synthesis of the
patched RTL on the late kit gave 84,011 cells. The rebuilt late DEF matched the committed digest
of release 1.4's (567,516 instances), and the digest's four broken copies failed it. The fix
stage then chose and drew the same joins as run eco2-01 and wrote a DEF with its MD5 sum,
``77e66b70...``:

.. code-block:: text

   Cells: 567516 in the start, 0 added, 0 removed, 0 resized or swapped, 0 moved
   Nets with changed pins or wiring: 9, listed by the fix: 9
   Layers with changed shapes: M1 (9) M2 (9) M3 (9) M4 (6) M5 (4) V1 (9) V2 (9) V3 (6) V4 (4)
   Spares used:
     cluster 00: spare_00_09 (OR2x2_ASAP7_75t_R)
     cluster 08: spare_08_18 (AO22x1_ASAP7_75t_R)
   dont_touch: 1357 of 1357 spare cells (1355 unused), 118 of 118 tie nets
   PASS: metal-only change within the allowed layers
   changed share                      0.399%  (limit 8%, 334 of 83700)

Slack through the nets of the fix, in ps, setup at SS and hold at FF, before and after:

===============================  ======  ============  ===========  ===========  ==========
net                              kind    setup before  setup after  hold before  hold after
===============================  ======  ============  ===========  ===========  ==========
``_025300_`` (quote op[1])       cut     213.4         125.8        53.5         78.0
``eco2_quote__025300__guarded``  new     \-            80.7         \-           78.0
``_027917_`` (quote guard)       tapped  155.4         80.7         68.4         79.9
``_009982_`` (quote op[0] QN)    tapped  238.5         150.1        28.4         34.3
``_028357_`` (taker reserved)    cut     218.7         108.8        67.2         104.4
``eco2_taker__028357__guarded``  new     \-            101.6        \-           104.4
``_028366_`` (taker guard)       tapped  176.2         101.6        78.1         88.7
===============================  ======  ============  ===========  ===========  ==========

The design's worst setup slack in our reports stayed +19.5 ps. Every own check on eco2 passed:
equivalence of the fix's netlist with the patched RTL, the change report and its six broken
copies, the floorplan and placed-layout checks, scan flush of all 16 chains (3,353 shift
cycles), the four-state reset and latency checks on the patched RTL and on the netlist,
port-register skew (15.5 ps at SS, 11.4 ps at FF), SLVT share 20.19%, the spare report (57 full
clusters left, reach 26.63 and 36.30 um, reported without a bound), the release trace with its
counts (21 of 22 runs take no guarded transfer and trace equal with release 1.4's RTL;
``reset_traffic`` from all ones takes 2 sets and 6 orders and is left to the patched bench) and
its four broken inputs, and the 14 faults of the guard, each caught by the patched bench's
``quantity_guard`` run. The whole sign-off (83 min) gave::

   PASS  equiv        6 of 6 items passed, 587 s
   PASS  frozen       15 of 15 items passed, 689 s
   PASS  bench        16 of 16 items passed, 1127 s
   PASS  slack        42 of 42 items passed, 1329 s
   PASS  power        4 of 4 items passed, 1897 s
   PASS  ir           2 of 2 items passed, 2413 s
   PASS  gatesim      24 of 24 items passed, 2468 s
   PASS  drc          3 of 3 items passed, 3013 s
   PASS  mutants      2 of 2 items passed, 3524 s
   PASS  sdc          21 of 21 items passed, 4989 s
   figures: ... synth_cells=84004 cell_area_um2=13498 power_mw=36.985 setup_slack_ns=0.047466
   hold_slack_ns=0.004628
   SIGNOFF PASS llme_slice-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

The frozen check's figures: 0 cells added, 0 removed, 0 resized, 0 moved, 9 nets rerouted (the
fix's list has 9), and 0 changes on base_layers, placement, clock_tree, ports, pins, pin_order,
outline and each of M6 to M9 and V5 to V8. The mutant draws caught 26 of 30 and 15 of 20 with the
patched benches, with release 1.4's survivors (5, 18, 24, 29; 90, 91, 95, 106, 107), none in the
new terms. The hand-off views of eco2 were built and checked (15 files, LEF, Liberty within
0.61 ps of flat timing). The whole run took 5 h 28 min (02:31 to 07:59), and ``--record`` left
runs/signoff.csv as committed, because all three variants gave the figures already recorded.

Figures
-------

======================================  ===================  =================  =================  ===================
figure                                  release 1.4 (b / l)  base               late               eco2
======================================  ===================  =================  =================  ===================
verdict                                 PASS / PASS          PASS, 28 checks    PASS, 29 checks    PASS, 29 checks
setup at SS, hold at FF                 +78.0 / +8.3 ps,     +78.0 / +8.3 ps    +47.5 / +4.6 ps    +47.5 / +4.6 ps
                                        +47.5 / +4.6 ps
power on the workload at SS             36.25 / 36.98 mW     36.25 mW           36.98 mW           36.98 mW
standard cells, area                    106,903 / 107,541    106,903, 13,293    107,541, 13,498    107,541, 13,498
static IR drop, VDD                     0.73%                0.73%              0.73%              0.73%
port-register skew (sign-off)           13.4 / 14.7 ps       13.4 ps            14.7 ps            14.7 ps
wire length                             764,731 / 767,932    764,731 um         767,932 um         768,037 um
cells changed by the fix                \-                   \-                 \-                  0 (9 nets)
change share against the base           0.397% (late)        (start)            0.397%             0.399%
full-cluster reach                      21.6 / 33.6 um       21.6 / 33.6 um     21.6 / 33.6 um     26.6 / 36.3 um
SLVT share                              20.28 / 20.19%       20.28%             20.19%             20.19%
mutants, all and control                26/30, 15/20         26/30, 15/20       26/30, 15/20       26/30, 15/20
routed DEF MD5                          43fc27ad / daedf75b  43fc27ad           daedf75b           77e66b70
======================================  ===================  =================  =================  ===================

Base and late equal release 1.4 in every figure, since their DEFs are the same.

What stays open
---------------

- Release 1.4's target that only the spares may add cells is still missed on every variant:
  without the spares the layout has 1,979 cells and 127 um2 more than release 1.3's base. Run
  layout-growth-01 traced it to global placement's buffering and to the setup repair after the
  clock tree; nothing in the flow was changed, so base and late stay as released.
- The plan's four gates a port became one, because the netlist already held the guard's OR; no
  quantity-bit net is tapped.
- The joins are checked by simulation in the fix stage and proved only by the equivalence check
  that follows it.
- The two cut nets and the two tie nets were routed again whole rather than keeping the part on
  their old driver; their old and new wiring lie on M1 to M5.
- After the fix, every standard cell is within 26.6 um of a full cluster, over release 1.4's aim
  of 25 um (36.3 um of a second, aim 40). It is reported and not bounded for eco2; the next fix
  must take it into account.
- With three or more sweeps held by ``fill_ready`` low the taker port was seen to take only two
  orders. It reads like the interface's two holding places, but was not traced.
- Late and eco2 hold at FF is +4.6 ps, positive but thin.
- Unchanged from earlier releases: the DRC deck's stock-rule markers (89,827 on base) not
  judged, SRAM paths and power estimated on fakeram views, hand-off Liberty compared at one
  table point, and the generation wrap not reachable in a bench run.
- No limit of the locked file was found to misstate the requirements.
