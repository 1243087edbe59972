route-08: port buffers kept through repair
==========================================

The base of run spares-01 passed the crossing and slack checks of the sign-off, but its
electrical check failed on one port (``signoff run ... --only crossings,electrical,clocks,slack``
with its own ``--out``):

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 197 s
   FAIL  electrical   12 of 13 items passed, 1240 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: fill_ready
   PASS  slack        42 of 42 items passed, 1244 s

Cause
-----

``buffer_ports`` gave ``fill_ready`` its input buffer as it gives every port, but the repair of
the same stage restructured the logic behind the port and took the buffer away. In the
placement database the port net already ended on three gates (``remap26723``, ``remap26738``,
``remap26749``). Release 1.3 had the same flow, and there repair happened to leave every port
buffer in place. The other twelve electrical items passed, the tie nets of the spares among
them (48 inputs on two tie cells a cluster).

The same stage showed a second gap. The dont_touch on the reset bypass cells kept
``buffer_ports`` off ``rst_n`` and ``presetn`` (RSZ-0085). That was mended in commit f8c0ab6 by
lifting the dont_touch for the one command.

Fix
---

The placement stage sets dont_touch on every port net once ``buffer_ports`` has run, except the
two clock ports, whose nets the tree builder takes. Repair can still size a port buffer, but no
longer remove it or move its loads. 770 port nets are kept. ``test_mode`` is held by case analysis
and gets no buffer, as before.

The first release run on this fix failed the sign-off's grid check after 20 minutes of it:

.. code-block:: text

   FAIL  grid         6 of 7 items passed, 459 s
           fail pins: 926660 supply pins are on no net of their kind (global_connect ties cells
           that were added late): FILLER_0_1001/VDD, ...

The loop had also set dont_touch on ``VDD`` and ``VSS``, which are port nets too, and
``global_connect`` skips a dont_touch net (ODB-0379, "VDD is marked do not touch, will be skipped
for global connections"). Every cell added after placement, the clock tree, the repair and hold
buffers and the fill, was left without supply pins. The loop now leaves out the supply nets
(commit 518a433), and the release run was started again from an empty folder. Placement,
timing and routing do not read the supply connections, so the figures below stand.

Before and after
----------------

Same netlist (synthesis at effort high, commit f8c0ab6 against d5b88f6), flow's own reports:

===============================  ==================  ==================  ==================
figure                           release 1.3         spares-01           route-08
===============================  ==================  ==================  ==================
ports without a buffer           0                   1 (fill_ready)      0 (by DEF query)
placed, ideal clocks (SS)        +59.6 ps            +45.9 ps            +59.4 ps
routed setup SS / hold FF        +75.9 / +6.0 ps     +58.7 / +8.8 ps     +61.7 / +8.3 ps
global route overflow            2 tracks            15 tracks           10 tracks
standard cells, routed           103,567             105,449             106,903
  without the spares             103,567             104,092             105,546
standard-cell area               12,994.9 um2        13,271.2 um2        13,293.0 um2
  without the spares             12,994.9 um2        13,100.0 um2        13,121.8 um2
===============================  ==================  ==================  ==================

Repair at placement now removed 5,870 buffers and inserted 4,787 (4,283 inserted in spares-01),
and resized 14,651 cells (8,380). Cell count moves by over a thousand between such runs while
area moves by 22 um2. Both stay above release 1.3's plus the spares, which is a missed target of
this release (run release-1.4).

Not checked
-----------

The electrical check was not run again on this layout before the release run. Every port net was
read from the routed DEF instead, by a query that is not part of the project: of the 772 ports,
104 have no net, ``test_mode`` meets the six bypass cells, and each of the other 667 meets
exactly one buffer. Release 1.3's routed DEF gives the same counts, with ``test_mode`` on its
six synthesized cells.
