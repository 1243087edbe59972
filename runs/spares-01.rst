spares-01: spare clusters on the base layout
============================================

The first layout with spares, from commit f8c0ab6 (the reset bypass from kit cells, synthesis at
effort high, the spare flow), run from synthesis to the routed base and through the late ECO.
The placement stage plans the clusters on the globally placed layout (specification, Spare
cells). Its plan for this netlist:

.. code-block:: text

   spare plan: grid 7 by 5, pitch 31.59 by 29.48 um, 29 points kept, 6 on macros
   spare plan: 29 grid, 6 channel, 20 density, 4 fill, 59 clusters; worst planned distances 22.7 and 33.2 um
   spares: 59 clusters, 118 flops

.. image:: img/spares-01.png
   :width: 480

The picture shows the placed layout with each cluster's number at its centre. The grid's 29
clusters stand in rows at x = 17.7, 49.3, 80.9, 112.5, 144.1, 175.7 and 207.3 um. The six
channel clusters sit at the east side of the two wheel channels and in the middle of the pending
pair's channel, beside the pin bands. Fill cluster 58 joined them in the fine wheel's channel,
where cells in the pin band by the macro's pins were 24 to 26 um from both channel clusters. Fills 55 and 56
cover the north corners beside the context macros and the report side, and 57 the west edge
above the fine wheel. The two ``pclk`` clusters (46 and 47) are beside the APB registers in the
south-east.

Two tries failed before this one. The first plan asked for a density cluster of
``u_quote_ingress``, whose every dense bin lay within 12 um of a grid cluster, and stopped; that
is now a note, and this netlist happens to give the unit its cluster (50). The second stopped when
the fill search found no clear place within 15 um of a buffer in the fine wheel's pin band. The
search now reaches 25 um, the rule's own distance.

Figures
-------

``make spare-report LAYOUT_LAST=final`` on the routed base:

.. code-block:: text

   1357 spare cells in 59 clusters, 59 full; 104092 other standard cells
               nearest  second
   median         9.48   17.22
   99.9%         20.80   31.56
   max           21.61   33.35
   limit         25.00   40.00
   over limit        0       0
   clk      114 flops, pclk 4 flops (clusters 46 and 47)

Each cluster's tie cells take 21 (high) and 27 (low) inputs, and its 19 gate outputs are open.
Chains 0 to 14 hold 1,074 or 1,075 flops, chain 15 holds 67, and no chain ends on a spare. The
scan flush passes on all 16 chains. Legalisation moved cells by 0.2 um on average and 17.6 um
at most, and then fixed the 1,357 spares.

===============================  ==================  ==================
figure                           release 1.3 base    spares-01 base
===============================  ==================  ==================
synthesized cells                82,739              83,093
standard cells, routed           103,567             105,449
  without the spares             103,567             104,092
standard-cell area, routed       12,994.9 um2        13,271.2 um2
  without the spares             12,994.9 um2        13,100.0 um2
placed, ideal clocks (SS)        +59.6 ps            +45.9 ps
routed setup SS / hold FF        +75.9 / +6.0 ps     +58.7 / +8.8 ps
global route overflow            2 tracks            15 tracks
detailed route violations        0                   0
late ECO changed cells           729 (0.909%)        464 (0.564%)
late ECO spares changed          none                0 of 1,357
===============================  ==================  ==================

The timing figures are the flow's own reports, not the sign-off's. Cell counts and areas leave
out fill and tap cells.

What it shows
-------------

The spares meet the distance rule with 3.4 um and 6.7 um in hand, and the late ECO leaves all of
them as placed. Every cell that the late ECO changed is a hold buffer it added (464, against 729
in release 1.3), besides the banned cells it replaced.

Without the spares the layout is 525 cells and 105 um2 larger than release 1.3's, so the target
that only the spares may add to count and area is missed. 354 cells and 33 um2 of it come from
synthesis, which the six bypass cells moved (run crossing-01). The rest is repair on a netlist
that starts 22 ps further from the clock at the placement estimate (+45.9 against +59.6 ps with
ideal clocks). No flow setting was changed to win it back.

Not checked here
----------------

Power, IR drop, DRC and LVS were not run on this layout. They are in release-1.4.
