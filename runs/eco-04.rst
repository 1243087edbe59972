eco-04: setup kept in hand by the late ECO's repair rounds
=========================================================

The late kit ECO (``flow/eco.tcl``) on the base layout of the mended RTL of faults-02 did not
close in its own view. Each repair round repaired setup to 0 ps, and routing the round's changes
again took some of it back, so the rounds ran out at three:

.. code-block:: text

   eco: round 1: 28578 cells new or resized, 45240 nets routed again, 0 router violations, setup -9.3 ps, hold 12.0 ps
   eco: round 2: 1753 cells new or resized, 3484 nets routed again, 0 router violations, setup -0.8 ps, hold 12.3 ps
   eco: round 3: 1813 cells new or resized, 3573 nets routed again, 0 router violations, setup -0.4 ps, hold 12.3 ps

The worst path ended at ``u_match.sweep_remaining[1][23]``. The flow's own report of the late
layout at SS, one corner in its session, gave the same -0.4 ps. Rounds 2 and 3 found no hold
violation, but each still added about 1,500 hold buffers at endpoints that met hold by less than
the repair's own allowance for coupling, so every round changed more cells.

The repair now keeps 5 ps of setup in hand (``eco_setup_margin``). The first round still ends
short, because its wires lack the rebuilt cells' nets, and the second closes:

.. code-block:: text

   eco: round 1: 28578 cells new or resized, 45240 nets routed again, 0 router violations, setup -10.5 ps, hold 11.9 ps
   eco: round 2: 1749 cells new or resized, 3472 nets routed again, 0 router violations, setup 10.4 ps, hold 12.3 ps

===================================  ==================  ==================
                                     margin 0            margin 5 ps
===================================  ==================  ==================
ECO rounds                           3                   2
cells changed (share, limit 8%)      4,783 (5.709%)      3,313 (3.955%)
banned cells left, spares changed    0, 0                0, 0
setup, flow report at SS             -0.4 ps             +10.4 ps
hold, flow report at FF              +12.3 ps            +12.3 ps
setup, sign-off at SS                +24.9 ps            +31.7 ps
hold, sign-off at FF                 +11.7 ps            +12.0 ps
===================================  ==================  ==================

The sign-off figures come from ``signoff run ... -D variant=late --only slack`` on each layout,
in the working checkout. The flow's reports now agree with the ECO's own two-corner view at both
corners, which release 1.6's did not (run eco-03). Sign-off's setup slack is 15 to 25 ps above
the flow's at SS on both layouts; the cause was not traced. Not tried: margins other than 0
and 5 ps.
