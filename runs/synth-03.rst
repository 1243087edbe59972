synth-03: synthesis and floorplan of the gated RTL
==================================================

Release 1.3 moves the wide register banks behind clock gates and puts a gate in front of every
SRAM clock pin (specification, Clock gating). We synthesized the gated RTL (as it stands from commit
b6df53f) on the installed kit with the same script, settings and don't-use
list as synth-02, at ``WINDOW_DEPTH`` 24, and derived the outline again by the floorplan rule.

==============================  ================================  ================
figure                          release 1.2 (synth-02, release)   synth-03
==============================  ================================  ================
cells                           88,363                            82,739
registers                       16,078                            16,078
area with macros (um2)          16,055                            15,656
clock gates                     7                                 352
``clk`` flops behind a gate     6,799 (42.5%)                     11,978 (74.8%)
worst slack, fan-out wires      -330 ps                           -297 ps
scan-netlist cell area (um2)    11,898                            11,499
floorplan rule                  552 rows of 4,140 sites           546 rows of 4,095 sites
core (um)                       223.56 x 149.04                   221.13 x 147.42
starting utilization            52.13%                            52.06%
==============================  ================================  ================

The 5,624 cells that went are mostly the enable multiplexers in front of the gated flops
(``OAI22`` alone fell from 14,659 to 10,150 in the routed netlists). The worst-slack figure is
the synthesis estimate before any repair, as in synth-02.

Flops by unit, from ``make clock-gating-report GATING_NETLIST=build/base/synth/llme_slice.v``
(``scripts/clock_gating_report.py``)::

   unit                   cells   flops   gates   gated  direct    pclk  gated share of clk flops
   u_apb_regs              1104    1039      65     801     171      67     82.4%
   u_arbiter                125     125       0       0     125       0      0.0%
   u_context                403     397       4     253     144       0     63.7%
   u_match                 1757    1752       5     835     917       0     47.7%
   u_pending               1057    1051       4     265     786       0     25.2%
   u_quote_ingress          184     184       0       0     184       0      0.0%
   u_report                 747     742       4     448     294       0     60.4%
   u_response_ingress        98      98       0       0      98       0      0.0%
   u_taker_ingress          297     297       0       0     297       0      0.0%
   u_timer                 4715    4445     268    3744     701       0     84.2%
   u_window_ask            2972    2971       1    2816     155       0     94.8%
   u_window_bid            2972    2971       1    2816     155       0     94.8%
   total                  82739   16078     352   11978    4031      69     74.8%

The reset synchronizers' rows are left out above. The gate count of a unit includes its SRAM
gates (two each in context and pending, two in the timer's wheels, two on the report queue's
ports), which clock macros and no flops.

Floorplan
---------

The rule (3:2 at 52% of standard-cell plus macro area, every flop at its scan twin's area)
gives 546 rows of 4,095 sites, so the core shrinks from 223.56 by 149.04 um to 221.13 by 147.42
um and the die from 227.88 by 153.36 um (34,948 um2) to 225.45 by 151.74 um (34,210 um2). The
outline is held there in ``flow/settings.tcl``. The macro placement, channels and pin edges are
derived from it by the floorplan scripts as before. In ``2_macros.log`` the south row runs from
x = 2.16 um (fine wheel) to 165.87 um (pending memory, high half), so with its three channels it
still ends 57 um short of the core's east edge at 223.29 um. The context memories keep the north
west corner, and the report queue the east edge from y = 38.88 to 66.88 um.

Not checked here: timing of the gate enables, which only placement and the clock tree give (run
route-07).
