release-1.0: both kits from one make signoff on a clean checkout
================================================================

.. image:: img/route-06.png
   :width: 420

``make signoff`` ran on a fresh clone of commit 00c1d5e, with an empty ``build/`` and an empty
``HOME``, beside the specification's locked limits so that the lock check compares them. It
synthesized the frozen RTL, laid the base out to GDS on the installed kit, ran our own checks on
the final database and the whole sign-off of ``llme_slice-base``, then built the late kit, ran
the ECO with its change check and equivalence, our own checks on the late database, the whole
sign-off of ``llme_slice-late``, and the hand-off views of both kits with their checks. The run
took 1 hour 43 minutes, at 8 threads for the layout and -j 4 for each sign-off. The base layout
repeats run route-06 and the ECO repeats run eco-02 exactly, so the picture above is the
release's overview picture::

   SIGNOFF PASS llme_slice-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record
   SIGNOFF PASS llme_slice-late: 29 passed; not applicable: antenna, rebuilt, levels, faults,
   record

==================================  =====================  =====================
figure                              base                   late
==================================  =====================  =====================
setup slack at SS (sign-off)        +88.4 ps               +61.3 ps
hold slack at FF (sign-off)         +8.9 ps                +3.2 ps
port-register skew at SS            13.6 ps                14.1 ps
clock slew at TT                    24.3 ps                24.8 ps
IR drop VDD / VSS                   1.04% / 0.98%          1.04% / 0.98%
power on the workload               53.8 mW                54.3 mW
standard cells placed               103,926                104,483
cell area                           13,007 um2             13,125 um2
coverage, lines and branches        99.75%, 99.61%         99.75%, 99.61%
mutants caught, all and control     26 of 30, 15 of 20     26 of 30, 15 of 20
banned cells of the late update     18,854                 0
SLVT share of cells (ours)          9.18%                  9.16%
==================================  =====================  =====================

Our own scripts passed on both final databases: equivalence of the final netlist with the RTL,
the layout check, the scan flush of all 16 chains (3,329 shift cycles), the four-state reset
check, the seven-cycle check (5 to 6 cycles), the port-register skew check (base 13.0 ps at SS
and 8.6 ps at FF, late 13.3 and 8.4 ps, against 30 ps) and the SLVT share. On the late database
the ECO's change check read 0 banned instances, 7 macros and 772 pins unmoved, and 209 other cells
changed (0.25% against 8%). The layout check failed as it should on each of its broken cases
with the base's own checks, and the hand-off and ECO checks on theirs at the end of the run. The
broken cases of the other own checks run in CI. The hand-off views of both kits were built and
passed their checks::

   base LEF: PASS: 770 signal pins equal the 770 netlist ports, size 227.88 by 153.36 um equals
   the die, supply pins on M9 (VDD 21 shapes, VSS 21 shapes)
   base Liberty SS: PASS: 1326 port figures within 2.0 ps of flat timing, largest difference 0.59 ps
   late files: PASS: 14 files present, not empty, with their headers
   late Liberty SS: PASS: 1326 port figures within 2.0 ps of flat timing, largest difference 0.58 ps

The first release run
---------------------

The first run of the same command, on commit 348e3a9, failed on the base's mutant check::

   FAIL  mutants      1 of 2 items passed, 3200 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
         note: survivor 3 (all): rtl/llme_timer.sv:692: bit 2 of a constant inverted in
         'if (rst) begin', in the logic of u_timer.timeout_id

Mutant 3 changes the reset value of ``timeout_id``, which the first cycle after reset
overwrites. On run signoff-01 the command's analysis of where the change spreads finished in
15 s, found that no output depends on it, set the mutant aside and drew another, which was
caught. On the first release run that analysis, and those of four other survivors that had
answered on signoff-01, ran past their time-out and left no answer, so mutant 3 counted as a
survivor.
The test cannot catch a change that reaches no output, so we raised the configuration's
``patience`` from 3 to 6, which doubles every tool's time-out on this large design. The second
run set mutant 3 aside again::

   PASS  mutants      2 of 2 items passed
         pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)

The same commit also wired the layout check's broken cases into ``make ci`` and ``make signoff``.
Until then no rule ran them, and the chain case had stopped breaking anything, because the scan
output's buffer had been renamed by the port buffering of the layout. The case now finds the
buffer by the port it drives and fails if it cannot.

What was not checked, and what stays open
-----------------------------------------

- The DRC deck runs on 74 of the die's 368 windows, drawn by the command, and does not judge the
  88,000 or so markers in the 16 rules that stock ASAP7 blocks break too.
- Timing and power on paths into and out of the SRAM macros rest on the kit's typical-only
  fakeram views, read at every corner under the 5% derate, and are estimates.
- Global routing of the base left 4 tracks of overflow on 4 gcell edges, and the ECO's
  incremental global routing 3 on 3. Detailed routing cleared both with no violation.
- The late variant's frozen table keeps the clock tree, ports, pins, pin order and outline. Logic
  and placement are not kept: the logic item takes every rebuilt adder's registers as changed
  (4,381 on eco-02) and placement counts the removed banned cells. Equivalence and our change
  check, which also holds the macros, stand for them. The command's change share counts the
  banned cells with the rest and is recorded without a bound (21.0%).
- Survivors of the mutant draw (6, 14, 18, 26, 90 to 93 and 98) are listed with their reasons in
  ``tb/mutants.rst``. The wheel bits only filter (review row R19), so faults there cannot be seen
  at the ports.
- The protocol models are cut down to fit five minutes, have no liveness check and do not cover
  review row R14 (``doc/models.rst``). The 16-bit generation wrap cannot be reached in a bench
  run.
- The hand-off's Liberty views were compared with flat timing at one point of their tables, and
  hold the block's delays without the 5% derate. ASAP7 has one set of RC rules, so the three SPEF
  files hold the same parasitics. The written SDC drops the committed file's comments
  (doc/integration.rst).
