route-01: first routed run and its sign-off
===========================================

.. image:: img/route-01.png
   :width: 400

This is the first run through every stage, from the netlist of commit 4e6ffe4 (depth 24,
88,134 cells from synthesis) to fill, GDS and the timing reports. The clock tree clocks the two
pending-record macros one level early (C in cts-01). Global routing with the layer adjustments
of the settings (0.45 on M2 down to 0.15 on M5 to M7) left no overflow after six rounds, and
detailed routing finished with no violation::

   [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (188.1, 26.2) (190.4, 28.5) um: 111% of what detailed routing can fill
   detailed route: 0 violations

Timing after global routing was +44.6 ps at SS, and +51.6 ps after the repair on the routed
estimates. With parasitics extracted after detailed routing it was +63.1 ps.

The sign-off command ran on the routed DEF with ``--only slack,electrical,clocks,placement,routing``.
Slack in both modes at SS, TT and FF, placement and routing passed. Electrical failed on one item::

   FAIL  electrical   12 of 13 items passed, 669 s
           fail port_buffers: 49 ports meet logic with no buffer or pad between: apb_paddr[0],
           apb_paddr[10], apb_paddr[11], apb_paddr[2], apb_paddr[4] and 44 more

Repair had buffered most ports for slew or timing, but 49 still met logic directly, among them
the APB address bits, whose paths have nanoseconds to spare. The flow now runs ``buffer_ports``
after global placement, before repair, which route-02 shows. The clock check had run 20 minutes when we
stopped it in favour of route-02, so it has no result here.

==========================  ==========  ==========
figure                      SS          FF
==========================  ==========  ==========
worst setup slack (ps)      +63.1       +203.2
total negative slack (ps)   0           0
worst hold slack (ps)       +21.1       +9.2
flop clock latency (ps)     261.0       161.5
worst port register (ps)    7.1         8.2
==========================  ==========  ==========

The final netlist has 102,403 cells (15.2% SLVT), and the design area is 18,743 um2 (56% of
the core) with 3,603 hold buffers from the tree stage and 1,372 more after global routing.

Not checked in this run: the clock check of the sign-off command, shift-mode figures of our own
reports, DRC and LVS of the GDS, and the power grid's drop.
