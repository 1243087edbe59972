route-06: the base on the installed kit as it ships, with a grid sized for the SRAMs
=====================================================================================

.. image:: img/route-06-routed.png
   :width: 400

This run takes the frozen RTL (c6a16d6) through the netlist of run synth-02, which may use every
cell of the installed kit but RVT logic, flops without a scan twin and latches, and through the
layout with the same limits on what repair may add. The outline comes from the floorplan rule on
that netlist and is held from here on: a die of 227.88 by 153.36 um (34,948 um2) around a core of
223.56 by 149.04 um (commit 787625a).

The grid is the one that the specification's power grid section sizes from the report queue's
current. route-05 put 13.3 and 14.5 mV on that macro, because the whole 11 mA of each rail went
up through one V6 array and one M7 strap. We halved the M7 strap pitch to 5.4 um and the M8 and
M9 pitch to 10.8 um. An analysis of the grid stage with the macros alone gave 7.2 and 6.5 mV
before routing. A first try that put M7 and M8 straps into the macro grids instead left 14 V6
cut-spacing markers at the report queue's upper edge, where a macro-grid M7 strap overlapped a
core M7 strap, so we kept the uniform grid.

The whole sign-off then passed every check but the two rows left in ``signoff/pending`` (IR drop
and record), whose items now pass, so both rows are removed::

   PASS  slack        42 of 42 items passed     setup +88.4 ps, hold +8.9 ps
   PASS  power        4 of 4 items passed       power_mw=53.768
   FAIL  ir           2 of 3 items passed
         pass drop/VDD: 1.0383 % (at most 2), 6.54 mV at u_report.u_report_queue.u_macro
         pass drop/VSS: 0.97825 % (at most 2), 6.16 mV at u_report.u_report_queue.u_macro
         fail pending/*: nothing fails under the pending row llme_slice:ir: remove the row
   PASS  clocks       16 of 16 items passed     port skew 13.6 ps at SS, clock slew 24.3 ps at TT
   PASS  mutants      2 of 2 items passed       26 of 30 and 15 of 20 caught
   PASS  coverage     3 of 3 items passed       99.75% lines, 99.61% branches
   FAIL  record       0 of 1 items passed       15 figures were written to runs/signoff.csv
   SIGNOFF FAIL llme_slice-base (not signed off): 27 passed; failed: ir, record

==================================  =================  =================
figure                              route-05           route-06
==================================  =================  =================
netlist                             late cells barred  installed kit
die (um2)                           35,195             34,948
standard cells after layout         101,516            103,926
banned cells of the late update     0                  18,854
design area (um2)                   18,701             18,591
M7 / M8 and M9 strap pitch (um)     10.8 / 21.6        5.4 / 10.8
IR drop VDD / VSS (sign-off)        2.11% / 2.30%      1.04% / 0.98%
setup at SS (sign-off)              not run whole      +88.4 ps
hold at FF (sign-off)               not run whole      +8.9 ps
setup / hold (ours)                 +68.8 / +9.5 ps    +76.2 / +9.1 ps
global route overflow               0                  4 tracks
router violations                   0                  0
power on the workload               54.0 mW            53.8 mW
SLVT share of cells (final)         10.8%              9.2%
==================================  =================  =================

Global routing ended with 4 tracks of overflow on 4 gcell edges (the tightest at 103% near the
coarse wheel's channel), which detailed routing cleared with no violation. The M7 straps now take
about a quarter of M7's tracks.

Our own scripts passed on the final database: the layout check, equivalence of final.v with the
RTL (25 s), the scan flush of all 16 chains (3,329 shift cycles), the four-state reset check on
the RTL and the final netlist, the seven-cycle check on the RTL and the final netlist (5 and 6
cycles), the port-register skew check (13.0 ps at SS, 8.6 ps at FF against 30 ps) and the SLVT
share (9.18%). The run was made in the working tree with ``signoff run``, not by ``make
signoff`` from a clean checkout, and the late variant was not run.
