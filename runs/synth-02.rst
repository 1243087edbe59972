synth-02: synthesis on the installed kit as it ships
====================================================

Until now synthesis and layout kept the late kit update's banned cells out of the base, so the
ECO had nothing to replace. We took them out of both don't-use lists (commit 47f8fbb). What
stays barred has a reason of its own: RVT logic, which is too slow at SS for 900 MHz, flops
with no scan twin, latches, and the scan flops, which only the layout's swap places. The layout
also stopped barring the fractional drives. The RTL is the frozen one (c6a16d6), at
``WINDOW_DEPTH`` 24.

==============================  ================  ================
figure                          before (c6a16d6)  synth-02
==============================  ================  ================
cells                           88,332            88,363
registers                       16,078            16,078
area with macros (um2)          16,097            16,055
SLVT share of cells             12.6%             14.1%
worst slack, fan-out wires      -158 ps           -330 ps
banned cells of the update      0                 10,019
==============================  ================  ================

The banned cells in the netlist, by type (both threshold voltages together):

==============  ========
cell            count
==============  ========
INVxp33         9,094
INVxp67         729
FAx1            111
HB1xp67         70
MAJIxp5         11
MAJx2           4
==============  ========

None of ``HAxp5``, ``MAJx3``, the 3-3-3 AOI, OAI, AO and OA cells or the fractional
``CKINVDC`` drives was used. The worse slack estimate comes from nets that synthesis now drives
with a fractional inverter at high fan-out (an ``INVx1`` with 41 loads on the worst path). It is
an estimate before any repair. After placement the same paths read +55 ps, and the routed layout
+76.2 ps (run route-06), so the layout's repair takes it up.

The floorplan rule gives 552 rows of 4,140 sites on this netlist (52.1%), a core of 223.56 by
149.04 um and a die of 227.88 by 153.36 um (34,948 um2), which is under the 35,196 um2 cap. That
outline is held from here on.

Layout then adds cells of the update too, mostly the ``HB`` delay cells that hold repair now
picks. The routed base of run route-06 holds 18,854 banned instances: ``INVxp33`` 10,597,
``HB1xp67`` 4,189, ``INVxp67`` 2,276, ``HB2xp67`` 1,421, ``HB3xp67`` 179, ``FAx1`` 111,
``HB4xp67`` 59, ``MAJIxp5`` 18 and ``MAJx2`` 4. That is the list the ECO faces.
