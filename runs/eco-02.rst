eco-02: the late kit update taken by ECO on the signed-off base
===============================================================

.. image:: img/eco-02-changes.png
   :width: 400

The base is now built on the installed kit as it ships, so its routed database (the layout of
run route-06, rebuilt exactly from commit a872ab4) holds 18,854 instances of the cells that the
late update bans. ``make eco`` (commit f502cec) builds the late kit, then runs ``flow/eco.tcl``
on that database. The stage swaps each banned cell that has an allowed cell of the same pins and
function, rebuilds the adders and majority gates from allowed gates at the banned cell's site,
legalizes only the new and resized cells with every other cell locked, and routes again only the
nets whose pins changed. One round of sizing and buffering then repaired hold. In the picture,
grey marks the swapped cells, red the rebuilt ones and blue the repair buffers::

   Base layout under the late kit's wires: worst slack max 63.7, worst slack min 9.4
   banned instances: 18854, 18721 swapped, 133 rebuilt from 482 cells
   After the replacement, before repair: worst slack max 49.8, worst slack min -5.4
   round 1: 19412 cells new or resized, 32708 nets routed again, 0 router violations,
            setup 46.3 ps, hold 3.5 ps
   Clock network: 0 banned of 899 instances that drive a clock
   clk setup skew 210.3 ps before and after

The swaps take ``INVxp33`` and ``INVxp67`` to ``INVx1``, ``HB1xp67`` and ``HB2xp67`` to
``BUFx2``, ``HB3xp67`` to ``BUFx5`` and ``HB4xp67`` to ``BUFx3``, each twin chosen by Liberty
function and nearest input capacitance. Each ``FAx1`` became an ``XOR2xp5`` and ``XNOR2xp5``
pair for the sum and an ``AOI22xp33`` and ``OR2x2`` for the carry, with the carry-in on the last
gate, so that a ripple chain keeps one gate level a bit. ``MAJIxp5`` and ``MAJx2`` became the
same carry pair. The base's clock tree holds no banned cell, so no tree cell was swapped and the
skew is unchanged.

The change check on the two DEFs, run by ``make eco-check``::

   standard cells at the start        103926
   banned at the start, replaced       18854
   not banned at the start             85072
   added                                 208
   removed                                 0
   resized                                 1
   moved, same size                        0
   changed                               209
   banned instances left                   0
   macros compared                         7
   pins compared                         772
   changed share                       0.25%  (limit 8%)

==================================  ===================  ===================
figure                              base (route-06)      late (eco-02)
==================================  ===================  ===================
banned instances                    18,854               0
standard cells                      103,926              104,483
setup at SS (ours)                  +76.2 ps             +46.3 ps
hold at FF (ours)                   +9.1 ps              +3.5 ps
setup at SS (sign-off)              +88.4 ps             +61.3 ps
hold (sign-off, worst corner)       +8.9 ps              +3.2 ps (FF)
port-register skew (sign-off)       13.6 ps              14.1 ps
clock slew at TT (sign-off)         24.3 ps              24.8 ps
SLVT share of cells                 9.2%                 9.2%
==================================  ===================  ===================

The late kit's wires alone cost 12.5 ps of setup at the worst path, and the swaps and rebuilt
gates another 14 ps, leaving +46.3 ps in our report. Incremental global routing left 3 tracks of
overflow on 3 gcell edges, and detailed routing ended with no violation.

A sign-off subset on the late variant (``--only timing,logic``) passed every check it ran: size,
structure, crossings, frozen (clock tree, ports, pins, pin order and outline against the base),
equiv, rtl, electrical, parasitics, slack, corners, constrained, exceptions, clocks and sdc. Its
change figures count the banned cells with the rest: 690 cells added, 133 removed, 18,722
resized and 2,274 moved, the last being swapped cells that the legalizer shifted. Our own scripts
passed on the late database: equivalence with the RTL, the change check, the layout check, the
scan flush of all 16 chains (3,329 shift cycles), the four-state reset check, the seven-cycle
check (5 and 6 cycles), the port-register skew check (13.3 ps at SS, 8.4 ps at FF against 30 ps)
and the SLVT share (9.16%). The whole late sign-off was left to the release run.

The late configuration does not keep ``logic`` in its frozen table. A probe with a copy of the
configuration that kept it (``--only frozen``) failed with 4,381 changes, every one a register
whose logic runs through the gates of a rebuilt adder::

   FAIL  frozen       5 of 6 items passed, 210 s
         fail logic: 4381 changes: u_arbiter.grant_generation[0] (its logic differs from
         _096454__eco0.Y, _107187__eco0.Y on), ... and 4376 more

The command's logic item allows sizes, buffers and swaps of like pins, and takes a cell rebuilt
from other gates as new logic. The sign-off equiv check, which compares the next state of every
register, passed on the same database, and our own equivalence run proved the netlist equal to
the RTL, so the item stays out and equivalence stands for it.
