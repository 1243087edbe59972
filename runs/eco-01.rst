eco-01: the late kit update taken by ECO on the route-05 database
=================================================================

``make eco VARIANT=late`` builds the late kit from the installed one and runs ``flow/eco.tcl``
on the routed route-05 database of the frozen RTL. Under the late kit (wire capacitance +10% on
M1 to M3 and +6% on M4 to M7, banned cells removed) the base layout already meets setup, and the
stage only repaired hold at the margins that the router reads::

   Base layout under the late kit: worst slack max 55.9, worst slack min 9.7
   standard cells at the start   101516
   added                             16
   banned instances left              0
   macros compared 7, pins compared 772
   changed share                  0.02%  (limit 8%)
   eco changes: PASS

==============================  ==============  ==============
figure                          base, route-05  late, eco-01
==============================  ==============  ==============
setup slack at SS (ours, ps)    +68.8           +55.9
hold slack at FF (ours, ps)     +9.5            +9.7
banned instances                0               0
standard cells changed          (none)          16 (0.02%)
==============================  ==============  ==============

The late kit costs about 13 ps of setup here, well inside the 30 ps that the plan kept for it.
The same ECO on the route-04 database (before the macro grid change) changed 4 cells and
signed off setup +57.4 ps and hold +8.6 ps at the late kit, with frozen, placement, electrical,
slack, routing, equivalence, LVS and DRC passing; the change share read 0.004%.

On eco-01 the late variant's sign-off ran with ``--only``: placement, frozen (logic, ports, pins,
pin order and outline against the base), equivalence, electrical, slack and routing passed. Its
LVS failed because the late GDS was still the one from the route-04 ECO: with ``-o`` on the DEF,
the inner make took the DEF for old and kept the earlier GDS. The rule now remakes the GDS after
every ECO (``flow/eco.mk``), and LVS and DRC run again on the new GDS passed::

   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed

Not run on
the late variant: the function checks, clocks, power and IR drop, so the late variant is not
signed off either.
