eco1-01: the release 1.1 price guard by functional ECO on the late layout
===========================================================================

.. image:: img/eco1-01-changes.png
   :width: 400

``make eco1`` at commit e30b7bb ran ``flow/eco1.tcl`` on the late variant's routed database,
rebuilt beforehand exactly as in run release-1.0 (209 other cells changed against the base, the
same figure to the cell). The stage found each ingress error term by its logic, added 20 gates
and moved the three loads of each term to the new one. In the picture the blue dots are the new
gates, at the quote ingress near the top edge and the taker ingress near the left edge, where
the port registers sit::

   quote error term: net _047633_ from _119988_, error low
   quote error term: 3 loads moved to eco1_quote_error_out
   taker error term: net _038497_ from _110850_, error low
   taker error term: 3 loads moved to eco1_taker_error_out
   20 gates added, 1489 fill cells taken out around them and the gaps filled again
   72 nets routed again, 0 router violations
   eco1_quote_error: worst setup slack 109.3 ps, hold 57.3 ps through its output
   eco1_taker_error: worst setup slack 104.4 ps, hold 76.7 ps through its output
   Against the late layout: 20 cells added, 0 resized, 0 moved

The first try of the stage took fill out within 6 um of every new gate, 6,982 fill cells, which
was far more room than 20 gates need. The window is now 3 um. The legalizer moved the new gates up to
6.7 um from their starting points, the centres of the registers they read (72 um in all), and
warned that 13 of them landed more than a row away for want of nearer free sites. The paths
through them show no cost of it (below), and no other cell moved. The incremental global route stored no new congestion marker, and detailed
routing cleared its six first-pass violations in two iterations. No flip-flop was added and no
path through the change comes near a miss, so no timing repair was run.

The change check (``make eco1-check``)::

   Against the late layout
   changed                                20
   changed share                      0.019%  (limit 0.5%, 20 of 104483)
   Against the base layout
   banned instances left                   0
   changed share                      0.269%  (limit 8%, 229 of 85072)

Equivalence of the eco1 netlist with the patched RTL passed (``make eco1-equiv``, the equivalence
checker's exit code 0). As a probe, the same netlist against the released RTL gave NOT-EQUIVALENT, with the
first difference on a pending memory's enable, so the proof does see the change. Its reference,
the patched RTL synthesized on the late kit, has 89,116 cells. The own checks of ``make
eco1-checks`` passed: layout check, scan flush of all 16 chains (3,329 shift cycles), four-state
reset check on the patched RTL and the eco1 netlist, latency 5 to 6 cycles on both, port-register
skew 13.3 ps at SS, and SLVT share 9.16%.

A sign-off subset on this database (``--only`` every logic, layout, timing and deck check, with
the released bench still in place) passed all 19 checks it ran: equiv, rtl, structure,
crossings, frozen (clock tree, ports, pins, pin order, outline and placement, 0 changes),
placement, macros, grid, routing, lvs, drc, parasitics, slack, corners, clocks, electrical, sdc,
constrained and exceptions. The bench, coverage, mutants, gate simulation, power, IR drop and
goals were not run here.

======================================  ==================  ==================
figure                                  late (release-1.0)  eco1 (eco1-01)
======================================  ==================  ==================
standard cells                          104,483             104,503
setup at SS (sign-off)                  +61.3 ps            +61.3 ps
hold, worst corner (sign-off)           +3.2 ps (FF)        +3.2 ps (FF)
port-register skew (sign-off)           14.1 ps             14.1 ps
clock slew at TT (sign-off)             24.8 ps             24.8 ps
setup / hold at SS and FF (ours)        +46.3 / +3.5 ps     +46.3 / +3.5 ps
router and deck violations              0                   0
design area                             18,708 um2          18,710 um2
SLVT share of cells                     9.16%               9.16%
======================================  ==================  ==================

The worst paths of the block are elsewhere (the pending memory's address at SS, an APB data
register's hold at FF), so the block's figures did not move. The paths through the new gates
have over 100 ps of setup slack.

``make handoff VARIANT=eco1`` on this database built the 16 hand-off views, the RTL patch, the
netlist patch (6 lines out, 116 in) and the late netlist among them, and passed its checks: the
LEF's 770 pins and size, and the Liberty views within 2 ps of flat timing at SS, TT and FF
(largest difference 0.58 ps at ``fill_data[47]``).
