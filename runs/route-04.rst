route-04: the frozen RTL to GDS, and the first whole sign-off run
=================================================================

.. image:: img/route-04.png
   :width: 400

.. image:: img/route-04-congestion.png
   :width: 400

This run takes the RTL of commit c6a16d6, at which the RTL is frozen, through the committed
flow (``make synth layout-final``) to GDS, and then runs the sign-off command whole. Synthesis
gave 88,325 cells and 16,078 registers; after scan, buffering, the clock tree and hold repair
the final netlist has 101,233 cells, 10.8% of them SLVT. Global routing ended with three gcell
edges one track over their adjusted capacity, all with free tracks, and detailed routing with no
violation. Our own reports on the extracted layout read::

   Routed design at SS: worst slack max 58.9, tns max 0.0, worst slack min 25.7
   Routed design at FF: worst slack max 205.3, tns max 0.0, worst slack min 8.3
   clock clk    16009 flops, latency mean  256.3 ps, from  245.8 to  270.1 ps
   port skew: worst register 13.7 ps off its clock's mean (bound 30 ps)

The routed netlist was proved equal to the RTL (``make equiv``), and the layout check, the scan
flush through all 16 chains and the four-state reset check passed on it.

The whole sign-off run (``signoff run signoff/llme_slice.toml -j 4``, 41 minutes) passed 23
checks, among them bench, coverage, mutants, equiv, rtl, slack, clocks, electrical, sdc,
constrained, exceptions, routing, grid, macros, DRC and LVS::

   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_events_per_kcycle=500 setup_slack_ns=0.071805 hold_slack_ns=0.008229
            die_area_um2=35195 core_area_um2=33561 cell_area_um2=13069
   SIGNOFF FAIL llme_slice-base (not signed off): 23 passed; failed: gatesim, structure,
            crossings, power, ir, record

Two of the failures were configuration: the reserved input bits that the interface ignores
(structure, unread_input) and the clock and reset crossings, which had no entries yet. Both have
entries with reasons now, and an ``--only structure,crossings`` run passed them. ``record``
needs a recorded run. The other three share one cause: every bench run on the synthesized and
on the final netlist stops at once in the sign-off command's simulator with
``%Error-DIDNOTCONVERGE ... NBA region did not converge``, so gate simulation fails, and power
and IR drop, which take their activity from the workload on the final netlist, cannot run. The
same netlists pass our four-state simulations (the reset check and the scan flush), and the
RTL bench passes, so the oscillation is in how the netlist is simulated there; it is being
traced.

==============================  ==============  ==============
figure                          route-03        route-04
==============================  ==============  ==============
RTL                             4e6ffe4         c6a16d6
setup slack at SS (ours, ps)    +67.1           +58.9
setup slack (sign-off, ps)      +82.2           +71.8
hold slack at FF (ps)           +8.8            +8.3
cells in the final netlist      102,496         101,233
SLVT share                      14.4%           10.8%
router violations               0               0
==============================  ==============  ==============

Not checked in this run: power and IR drop (see above), and the late variant.
