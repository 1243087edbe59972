route-09: the first route of the mended RTL, and the repair of its last two violations
====================================================================================

The RTL with the three fixes of faults-01 and the quantity guard (commit d74863a) went through
the base flow on the installed kit. Synthesis gave 82,244 cells, and the layout reached global
routing with a worst setup slack of +31.8 ps and hold of +10.0 ps. Detailed routing then stopped
with two violations:

.. code-block:: text

   violation type: Lef58EolKeepOut
           srcs: net:_043709_ inst:u_window_ask.g_place\[8\].u_entry.entry\[114\]$_SDFF_PP0_
           bbox = (149.8370, 84.9240) - (149.8660, 84.9240) on Layer M2
   detailed route: 2 violations

Net ``_043709_`` runs from a ``NAND2`` to the ``A1`` pin of ``remap44866``, an ``OAI31xp67``
that the layout's timing repair added, right against the window flop (149.148 + 0.702 = 149.850 um,
the flop's left edge). ``A1`` lies at the cell's right edge, so its via on M2 ends inside the
flop's end-of-line keep-out. The cell to the left of the ``OAI31`` (``rebuffer5907``) abuts it as
well, so there was no site to step into.

Two repairs that only routed again did not help. Taking up ``_043709_`` and routing it first
gave the same two violations, and so did taking up every net of the flop as well. The repair
now in ``flow/10_detail_route.tcl`` does what the router's message suggests: each cell of a net
named in a violation that stands within four sites of a cell named there gets a site of padding
on both sides, detailed placement moves it with every other cell held (cells with a clock pin
stay), and its nets are routed again. Here ``remap44866`` moved from (149.148, 84.780) to
(149.526, 84.240), one row down, and the first round closed the route:

.. code-block:: text

   detailed route: 2 violations
   repair round 1: remap44866 moved from 149148 84780 to 149526 84240
   repair round 1: routing again _043709_ _036908_ net32065 net14765 net40520
   repair round 1: 0 violations

=================================  ============  ============
                                   before        after
=================================  ============  ============
router violations                  2             0
cells moved by the repair          0             1
nets routed again                  0             5
setup slack at SS (flow report)    (not routed)  +38.7 ps
hold slack at FF (flow report)     (not routed)  +6.7 ps
=================================  ============  ============

The slacks are the flow's own reports with the platform's extraction; the sign-off's figures are
in run release-1.6. The repair runs only when the route leaves violations, so it changes no
layout that routes clean. Not tried: a different router seed, which would have hidden the cause.
