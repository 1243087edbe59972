eco-03: hold margin of the late ECO
===================================

The late kit ECO (``flow/eco.tcl``) on the first routed base layout of the mended RTL (run
route-09) closed in two rounds by its own reckoning, with setup +7.5 ps and hold +2.6 ps, 0.516%
of the cells changed and no banned cell left. The sign-off's slack check alone (``signoff run
... -D variant=late --only slack``) then passed, but with little to spare:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 554 s
   figures: period_ns=1.111 setup_slack_ns=0.023163 hold_slack_ns=0.000514

The worst hold paths were the taker port's input registers at FF, from ``taker_data[59]`` through
the port buffer and two hold buffers to ``u_taker_ingress.port_data[59]``: +0.5 ps at sign-off,
and -2.9 ps in the flow's own fast-corner report of the late layout. The ECO had met hold with a
margin of 0, in a session that loads both corners, and called its work done there. Why its view
and the fast-corner report differ by several ps was not traced.

The base flow repairs hold with a margin of 10 ps (``hold_margin`` in ``flow/settings.tcl``) in
its clock tree and global route stages. The ECO now uses the same margin. With it the second
round adds hold buffers where the first left less than 10 ps:

===================================  ==================  ==================
                                     margin 0            margin 10 ps
===================================  ==================  ==================
ECO rounds                           2                   2
cells changed (share, limit 8%)      431 (0.516%)        3,143 (3.761%)
banned cells left, spares changed    0, 0                0, 0
setup, flow report at SS             +7.5 ps             +4.5 ps
hold, flow report at FF              -2.9 ps             +1.8 ps
setup, sign-off at SS                +23.2 ps            +20.2 ps
hold, sign-off at FF                 +0.5 ps             +5.6 ps
===================================  ==================  ==================

The changed share is still far inside the specification's 8%, and the extra cells are hold
buffers of the R, L and SL families, none of them banned. Not tried: a margin between 0 and 10 ps,
which might have changed fewer cells, and timing the ECO's fast corner in a session of its own.
