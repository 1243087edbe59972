release-1.1: base, late and the price guard from a clean checkout
==================================================================

``make signoff`` ran on a clean checkout of commit 58f6f57, with ``build`` linked to an empty
folder. It rebuilt the base from the RTL to GDS and signed it off, then built the late kit, its
ECO and the late variant's own checks. Its late sign-off was stopped by hand (below), and the
steps of ``signoff-eco1`` were then run by hand in the same checkout: ``make eco1-src eco1
eco1-checks eco1-check-test``, the whole sign-off of eco1 with ``--record``, and ``make handoff
HANDOFF_VARIANTS=eco1``. The base took 59 minutes, the late steps 12, and release 1.1 58.

The base repeated release-1.0 exactly. Its final DEF is bit for bit the one rebuilt from the same
commit's flow in the working tree, every own check passed, and its whole sign-off gave::

   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

``--record`` left ``runs/signoff.csv`` unchanged, so every recorded base figure equals
release-1.0's (setup +88.4 ps, hold +8.9 ps, 53.8 mW, port skew 13.6 ps, clock slew 24.3 ps).

The late ECO gave the same database as in the working tree (same DEF hash), the change check read
209 of 85,072 other cells changed (0.246%) and no banned cell, and the late variant's own checks
passed: layout check, scan flush of 16 chains (3,329 shift cycles), four-state reset check,
latency 5 to 6 cycles, port-register skew 13.3 ps at SS, and SLVT share 9.16%. Its whole sign-off
was stopped after 12 of its checks had passed (lock, size, structure, placement, design, grid,
frozen, equiv, coverage, crossings, with rebuilt and antenna not applicable). A second whole
sign-off (eco1 in the working tree, started beside it to save time) had taken the machine down to
5 GB of free memory and ended without a verdict, and the late run alone would have left release
1.1's sign-off unfinished before the work had to land. The late variant's whole sign-off was therefore not
repeated in this release. Its database and checks equal those of release-1.0, where it passed.

Release 1.1 rebuilt the same eco1 database as run eco1-01 (same DEF hash). The change check read
20 of 104,483 cells changed against late (0.019%) and 229 of 85,072 against the base (0.269%),
no banned cell, and equivalence with the patched RTL passed (the checker exited 0). Every own check
passed on the eco1 database: layout check, scan flush of 16 chains, four-state reset check on the
patched RTL and the eco1 netlist, latency 5 to 6 cycles on both, port-register skew 13.3 ps at
SS and 8.5 ps at FF, SLVT share 9.16%, and the change check's broken cases. The whole sign-off
gave::

   OPEN  mutants      1 of 2 items passed, 2765 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
   PASS  goals        3 of 3 items passed
   SIGNOFF OPEN llme_slice-eco1 (not signed off): 28 passed; open: mutants; not applicable:
   antenna, rebuilt, levels, faults, record

The only miss is mutant 3 again (run eco1-func-01), whose set-aside proof stopped at its CPU limit
as in every earlier run on the patched RTL. The bench (15 runs, price_guard among them), coverage,
gate simulation (22 runs), frozen (6 items, 0 changes), equiv and rtl on the patched RTL, DRC,
LVS, slack, IR drop and power all passed. ``make handoff HANDOFF_VARIANTS=eco1`` built the 16
views and passed its checks with the figures of run eco1-01.

==================================  ===================  ===================  ===================
figure                              base (release-1.1)   late (release-1.0)   eco1 (release-1.1)
==================================  ===================  ===================  ===================
verdict                             SIGNOFF PASS         SIGNOFF PASS         SIGNOFF OPEN
setup at SS (sign-off)              +88.4 ps             +61.3 ps             +61.3 ps
hold, worst corner (sign-off)       +8.9 ps              +3.2 ps (FF)         +3.2 ps (FF)
IR drop, VDD and VSS                1.04%, 0.98%         1.04%, 0.98%         1.04%, 0.98%
power at SS on the workload         53.8 mW              54.3 mW              54.3 mW
port-register skew (sign-off)       13.6 ps              14.1 ps              14.1 ps
standard cells placed               103,926              104,483              104,503
cells changed against late          n/a                  n/a                  20 (0.019%)
other cells changed against base    n/a                  209 (0.25%)          229 (0.27%)
mutants, all and control            26/30, 15/20         26/30, 15/20         25/30, 15/20
==================================  ===================  ===================  ===================

Not run or not judged in this release: the late variant's whole sign-off (see above); the DRC
deck's 16 stock rules (about 88,000 markers) and the windows it did not draw; the SRAM paths,
which rest on typical-only views. The base figures were compared with release-1.0 through
``runs/signoff.csv``, the eco1 figures are new rows there.
