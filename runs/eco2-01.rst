eco2-01: the quantity guard drawn with two spare cells
======================================================

The first metal-only fix on the late layout, from a clone of commit 461a6cc rebuilt from an
empty build folder (run digest-01), with the fix's stage and checks of commit 73a4eaa and the
change check of 1508c1d. ``make eco2-src eco2-synth eco2-digest eco2-digest-test eco2
eco2-check-test eco2-checks`` at eight threads drew the guard of both ingress units and ran every
own check on the result. The same stage on release 1.4's own late database (the trial, before
the rebuild) wrote a DEF with the same MD5 sum, ``77e66b70...``.

.. image:: img/eco2-01.png
   :width: 480

The picture shows the whole die with the spare clusters in light grey and the two used spares in
black, and below it a 40 um window round each used cluster: the taker's (cluster 00, left) and
the quote's (cluster 08, right). Red is the cut and new wiring, blue the tapped nets with their
old wiring and new branch, and green the used clusters' tie nets.

Where the guard joins
---------------------

``scripts/eco2_terms.py`` found in each unit the net that already carries ``|qty[23:20]`` (a
NAND4 of the four port flops' QN outputs, which feeds the quantity-zero detect) and proved it over
those four flops. It then listed the nets of the error check that give the patched rule when the
guard joins them, checked over 4,096 patterns at the error term: 5 for the quote and 18 for the
taker. The first session tried the six with the most setup slack on each port, on estimated
wiring with the nearest full cluster's spares:

.. code-block:: text

   quote: join _025300_   or_set   before  213.4 ps, cluster 08 at 10.8 um, estimated after   80.6 ps
   quote: join _049424_   or       before  119.3 ps, cluster 50 at 11.0 um, estimated after   -4.9 ps
   quote: join _027919_   or       before  119.2 ps, cluster 50 at 10.8 um, estimated after  -19.4 ps
   taker: join _052465_ (and_not) left out, its wiring reaches above M5
   taker: join _028357_   or       before  218.7 ps, cluster 00 at 20.2 um, estimated after   83.3 ps
   taker: join _028358_   and_not  before  216.0 ps, cluster 00 at 20.5 um, estimated after   51.4 ps

The quote's error gate computes ``~(((qty zero | price zero) & ~op[0]) | op[1])``, and the fix
joins at its ``op[1]`` input through one AO22 (``spare_08_18``) that gives ``op[1] | (~op[0] &
guard)``, with ``~op[0]`` from the op bit 0 port flop's QN. The taker's error term ORs the
zero checks and groups of reserved bits, and the guard joins one reserved-bit group through an OR2
(``spare_00_09``). Both joins sit off the critical paths of the error check, which is why they
win. A first attempt, before the trials existed, joined the price-zero and limit-zero terms
through OR2s: the weak NOR5 that drives each term then had to reach a cluster 11 and 19 um away,
and the routed slack fell from +119.3 to +8.7 ps on the quote and from +117.1 to -38.3 ps on the
taker. The plan counted about four gates a port; one was enough because the netlist already held
the guard's OR.

Drawing
-------

The second session cleared dont_touch on the two spares and their tie nets, connected them, set
the flag again, held the other 107,583 routed nets as special wiring and routed the new wiring on
M2 to M5, with 0 router violations. The change report against the late layout:

.. code-block:: text

   Cells: 567516 in the start, 0 added, 0 removed, 0 resized or swapped, 0 moved
   Special nets: unchanged
   Nets with changed pins or wiring: 9, listed by the fix: 9

   net                                  kind    length um   old  new kept  layers changed
   _009982_                             tapped      34.59    42   57   42  M1 M2 M3 M4 M5 V1 V2 V3 V4
   _025300_                             cut         10.57     3   19    0  M1 M2 M3 V1 V2
   _027917_                             tapped      11.90     9   25    9  M1 M2 M3 M4 V1 V2 V3
   _028357_                             cut         21.19     9   23    0  M1 M2 M3 M4 M5 V1 V2 V3 V4
   _028366_                             tapped      18.08     7   23    7  M1 M2 M3 M4 M5 V1 V2 V3 V4
   eco2_quote__025300__guarded          new         10.62     0   16    0  M1 M2 M3 M4 V1 V2 V3
   eco2_taker__028357__guarded          new         22.82     0   20    0  M1 M2 M3 M4 M5 V1 V2 V3 V4
   spare_00_tie_hi                      tie          6.37    80   75   42  M1 M2 M3 V1 V2
   spare_08_tie_lo                      tie          8.08    92   76   51  M1 M2 M3 V1 V2

   Layers with changed shapes: M1 (9) M2 (9) M3 (9) M4 (6) M5 (4) V1 (9) V2 (9) V3 (6) V4 (4)
   dont_touch: 1357 of 1357 spare cells (1355 unused), 118 of 118 tie nets
   PASS: metal-only change within the allowed layers

Each tapped net kept all of its old wiring and gained a branch from its driver. The two cut nets
and the two tie nets were routed again whole, which their old wiring (M1 to M3 for three of
them, M1 to M5 for ``_028357_``) allows. The fix's DEF gives release 1.4's digest, with the same
sum over the wiring on M6 and above. Against the base, as the late update counts it, 334 of
83,700 standard cells are changed (0.399%, limit 8%), with the two used spares among them and no
banned cell left.

Slack
-----

Worst slack through each net of the fix, from ``flow/eco2_slack.tcl`` on the late and eco2
layouts with extracted parasitics, in ps:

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

The design's own figures did not move: worst setup +19.5 ps at SS and worst hold +5.1 ps at FF
in our reports, on the late layout and on eco2 alike.

Function
--------

These ran on commit 73a4eaa in the main working copy. ``make quantity-guard-faults`` built the
patched RTL with each of 14 hand-made faults of the guard, and the patched bench's
``quantity_guard`` run caught every one, between cycles 194 and 4,344 of the run. The faults
that start the guard at bit 19 fail on the first set or order of 1,048,575 lots (cycles 194 and
238), and a pull checked like a set fails on the pull of 2^20 lots (cycle 4,344). ``make eco2-release-trace`` ran the locked bench
on the patched RTL against release 1.4's RTL from both start states, counting first:

.. code-block:: text

   eco2-1  start 1  test=reset_traffic  sets 2  orders 6  pass, 5319 port changes, all as without
           the mutant, first guarded transfer at cycle 0: left to the patched bench
   eco2-1  expected same, got same: as expected (runs left to the patched bench: 1)
   eco2-0  expected same, got same: as expected
   MUTANT TRACE PASS

The other 21 runs take no quote set or order of 2^20 lots or more and trace equal. The eight
guarded transfers of ``reset_traffic`` fall in its random phase before the first reset, and the
trace is equal there too. Its four broken inputs fail it (``make eco2-release-trace-test``).

Own checks
----------

All passed on the eco2 layout: the change report and its six broken copies, the change count
against the base, the floorplan and placed-layout checks, the scan flush of all 16 chains (3,353
shift cycles), the four-state reset check on the patched RTL and on the netlist, the latency
check on both (first fill after 5 to 6 cycles, bound 7), port-register skew (15.5 ps at SS,
11.4 ps at FF, bound 30), the SLVT share (20.19%) and equivalence of the netlist with the patched
RTL. The spare report lists the two used spares and, with 57 full clusters left, every standard
cell within 26.6 um of a full cluster and 36.3 um of a second (release 1.4: 21.6 and 33.6 um),
reported without a bound.

Whole sign-off
--------------

``signoff run signoff/llme_slice.toml -D variant=eco2 -j 6`` on the fix's layout (signoff 1.6d,
87 minutes) passed 29 checks and failed one, ``record``, because runs/signoff.csv held no row
for the new variant yet::

   PASS  frozen       15 of 15 items passed, 793 s
   PASS  equiv        6 of 6 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 4446 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for llme_slice-eco2: run once with --record, and commit it
   SIGNOFF FAIL llme_slice-eco2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The same run with ``-j 10 --record`` wrote the variant's figures to runs/signoff.csv and gave::

   PASS  frozen       15 of 15 items passed, 866 s
   SIGNOFF PASS llme_slice-eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It took 95 minutes. The extra jobs shortened the simulations (gate simulation 22 against 61
minutes), but the clock, SDC and constraint checks, which end last, took as long as before.

============================================  =================  =========================
figure                                        eco2 (sign-off)    late, release-1.4
============================================  =================  =========================
cells added, removed, resized, moved          0, 0, 0, 0         (start)
nets rerouted                                 9 (fix's list: 9)  (start)
layers M6 to M9, V5 to V8                     0 changes each     (start)
setup slack at SS                             +47.5 ps           +47.5 ps
hold slack at FF                              +4.6 ps            +4.6 ps
power on the workload at SS                   36.98 mW           36.98 mW
static IR drop                                0.73%              0.73%
mutants, all and control                      26/30, 15/20       26/30, 15/20
coverage of lines and branches                99.75%, 99.79%     99.75%, 99.79%
============================================  =================  =========================

Equivalence passed with the resynthesized patched RTL (84,004 cells on the late kit) and with
the patched RTL itself, and the bench and gate simulation ran the patched bench's 12 runs. The
mutant draw meets its bars with the same four survivors as release 1.4 (5, 18, 24 and 29) and,
in the control draw, 90, 91, 95, 106 and 107, none in the new terms, whose 14 hand-made faults
the patched bench catches (above).

Not checked or open
-------------------

- The joins are checked by simulation in the fix stage, and proved only by the equivalence check
  that follows it.
- The trials' estimated slack met the routed figure on the quote (80.6 against 80.7 ps) and was
  18 ps pessimistic on the taker (83.3 against 101.6 ps), and 8 ps on the first attempt. The
  trials do not try a second cluster.
- The two cut nets are routed again whole rather than keeping the part on their old driver.
- The reach of the full clusters left is over the release 1.4 aims (26.6 against 25 um), which
  the next fix must take into account.
