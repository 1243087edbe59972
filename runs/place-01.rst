place-01: first placement on the designed floorplan
===================================================

.. image:: img/place-01.png
   :width: 400

The first run through detailed placement used commit 96235b1's flow on a netlist at
``WINDOW_DEPTH`` 32 (the make default then). The core is 234.9 by 156.6 um, exactly 3:2, and
utilization at the floorplan, counted on the scan netlist, is 51.8%; after taps, repair
buffers and the ``scan_en`` tree it is 55%. The layout check passed, and its four broken cases
failed as they must.

Setup at SS with ideal clocks, 5% OCV and 33 ps uncertainty misses by 108 ps over 74
endpoints, and every one of them starts at the read data of ``u_pending.u_pending_mem_lo``::

   Startpoint: u_pending.u_pending_mem_lo.u_macro
   Endpoint: u_match.ask_a_valid$_SDFF_PP0_
     1160.2   data arrival time
     1052.1   data required time
     -108.2   slack (VIOLATED)

The path is the macro's 240 ps read (with the typical-view derate), 28 to 31 gates of stale check
and find-equal compare in the window, and about 250 ps of wire and buffers over 100 to 125 um.
The record read feeds the window's phase A lookup in the same cycle, so no placement can close
it. The fix belongs to the RTL: register the record before the compare, which needs the read one
cycle earlier and the forwarding of the held write moved to the registered data.

We also tried the pending pair in the middle of the south row (fine wheel, pending, coarse
wheel) on an earlier netlist. It was much worse (TNS -11,147 ps against -2,233 ps), so the
wheels stay west and the pending pair east, nearest the match logic.

=========================  ==========
figure                     place-01
=========================  ==========
cells                      about 115,600 after scan and repair
core (um)                  234.9 x 156.6
utilization, floorplan     51.8%
WNS / TNS setup (ps)       -108.2 / -1947.1
worst hold (ps)            -6.4
SLVT share                 21.2%
=========================  ==========

Not checked in this run: shift-mode timing, global routing and congestion, the power grid's
drop, and the scan chains in simulation.
