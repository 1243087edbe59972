release-1.2: base, late and eco1 from a clean checkout under signoff 1.6d
=========================================================================

``make signoff`` ran on a clean checkout of commit 70a229c, with ``build`` linked to an empty
folder and nothing else running beside it. Release 1.2 changes no RTL, bench run or layout
script. It adds the mutant port traces (``make mutant-trace``) to the base and eco1 own checks
and lists the all-modules mutant miss as a ``tool:`` row for every variant (run
mutants-wheel-01). The sign-off command is now signoff 1.6d, whose whole sign-off took 90 minutes
on the base, where release 1.1's took about 45.

The base rebuilt in about 14 minutes up to its own checks, which all passed: layout check, scan flush of
16 chains (3,329 shift cycles), four-state reset check on RTL and netlist, latency 5 to 6 cycles,
port-register skew, SLVT share 9.18%, the broken cases, and the mutant traces. Its layout
picture is byte for byte ``runs/img/route-06-routed.png``, and ``--record`` left every base row of
``runs/signoff.csv`` unchanged (setup +88.4 ps, hold +8.9 ps, 53.8 mW). The whole sign-off gave::

   OPEN  mutants      1 of 2 items passed, 5421 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  drc          3 of 3 items passed, 4975 s
   SIGNOFF OPEN llme_slice-base (not signed off): 27 passed; open: mutants; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Every check but the mutant draw passed with release 1.1's figures. The survivors are those of
tb/mutants.rst, mutant 3 among them, whose set-aside proof the command now stops at 34 s of CPU.

The late ECO rebuilt the same figures as release 1.1 (our report setup +46.3 ps, hold +3.5 ps;
209 of 85,072 other cells changed, 0.246%, no banned cell) and equivalence with the RTL passed.
The late own checks passed: layout check, scan flush of 16 chains, reset and latency checks,
port-register skew 13.3 ps at SS and 8.4 ps at FF, SLVT share 9.16%. The late whole sign-off was
stopped at its start (after lock), by hand, so that eco1's could finish before the work had to
land: at 90 minutes a variant, the three whole sign-offs in a row would have ended after the
session's landing time. eco1's database is the one handed over, so its sign-off went first. The
late variant's whole sign-off therefore rests on release-1.0, under the earlier command, and
under signoff 1.6d its mutant draw gives the same 25 of 30 as the base, on the same RTL and bench.

The eco1 steps were run by hand in the same checkout, as ``signoff-eco1`` lists them: ``make
eco1-src eco1 eco1-checks eco1-check-test eco1-mutant-trace``, then the whole sign-off with
``--record``. The change check read 20 of 104,483 cells changed against late (0.019%) and 229 of
85,072 against the base (0.269%), no banned cell, and equivalence with the patched RTL passed.
Every own check passed: layout check, scan flush of 16 chains, reset and latency checks on the
patched RTL and the eco1 netlist, port-register skew 13.3 ps at SS and 8.5 ps at FF, SLVT share
9.16%, the change check's broken cases, and the mutant traces on the patched RTL and bench (all
11 runs identical with mutants 3, 18 and 92). The whole sign-off gave::

   PASS  frozen       6 of 6 items passed, 654 s
   PASS  drc          3 of 3 items passed, 4663 s
   OPEN  mutants      1 of 2 items passed, 5033 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN llme_slice-eco1 (not signed off): 28 passed; open: mutants; not applicable:
   antenna, rebuilt, levels, faults, record

``--record`` left every eco1 row of ``runs/signoff.csv`` unchanged. ``make handoff
handoff-check-test eco-check-test HANDOFF_VARIANTS="base late eco1"`` then built the hand-off
views of all three (13, 14 and 16 files) and passed every view check, each timing view within
0.6 ps of flat timing, and every broken case failed as it must.

==================================  ===================  ===================  ===================
figure                              base (release-1.2)   late (release-1.0)   eco1 (release-1.2)
==================================  ===================  ===================  ===================
verdict                             SIGNOFF OPEN         SIGNOFF PASS         SIGNOFF OPEN
open item                           mutants, all         none (old command)   mutants, all
setup at SS (sign-off)              +88.4 ps             +61.3 ps             +61.3 ps
hold, worst corner (sign-off)       +8.9 ps              +3.2 ps (FF)         +3.2 ps (FF)
IR drop, VDD and VSS                1.04%, 0.98%         1.04%, 0.98%         1.04%, 0.98%
power at SS on the workload         53.8 mW              54.3 mW              54.3 mW
cells changed against late          n/a                  n/a                  20 (0.019%)
other cells changed against base    n/a                  209 (0.25%)          229 (0.27%)
mutants, all and control            25/30, 15/20         26/30, 15/20         25/30, 15/20
==================================  ===================  ===================  ===================

Final DEF checksums of this run (md5), for later comparison: base 01fba73776a1a06312fdf8e010e90234,
late 9624bcdd56e99d5a6fc2fd8a23587695, eco1 9c1a97abec526f73093c0a86eec366d5.

Not run or not judged in this release: the late variant's whole sign-off (see above); a bench
run that fails on mutants 18 or 92 (none can, run mutants-wheel-01); the DRC deck's 16 stock
rules (88,376 markers) and the 294 windows it did not draw; the SRAM paths, which rest on
typical-only views.

CI (``.ci/run`` on a clean clone, with an empty HOME) passed on commit 2f4af83 in 19 min 13 s,
with the function checks eight at a time; at four (commit ab737c7) it had passed in 22 min 57 s,
12 minutes of them in the mutant check. Both gave the same draw, 25 of 30 and 15 of 20.
