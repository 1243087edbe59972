route-02: port buffers and every macro clocked early
=====================================================

.. image:: img/route-02.png
   :width: 400

.. image:: img/route-02-congestion.png
   :width: 400

Two changes follow route-01 and cts-01, on the same netlist (commit 4e6ffe4). The global
placement stage now runs ``buffer_ports`` before repair, which put 353 input and 311 output
buffers (BUFx3) on the ports. Only ``test_mode``, held by case analysis, has none. The clock tree
stage feeds every macro's clock buffer one level higher (D in cts-01), which clocks the macros 9
to 34 ps ahead of the flops after routing::

   clock clk    15946 flops, latency mean  264.6 ps, from  256.3 to  279.2 ps
   macro u_pending.u_pending_mem_lo.u_macro/clk   latency  230.7 ps,  -33.8 ps from the flops' mean
   macro u_report.u_report_queue.u_macro/wclk     latency  255.3 ps,   -9.3 ps from the flops' mean
   port skew: worst register 14.2 ps off its clock's mean (bound 30 ps)

The congestion picture is the open router's global route of the same placement, with the same
layer adjustments. It shows usage, and the flow's own route had no overflow. That route named its
tightest spot at (188, 26) um, east of the pending pair, at 108% of what detailed routing can
fill, and left 4 gcell edges at their adjusted capacity with free tracks. Detailed routing again
ended with no violation.

Sign-off with ``--only slack,electrical,clocks,placement,routing`` passed every item. Its clock
check alone took 36 minutes::

   PASS  placement    4 of 4 items passed, 40 s
   PASS  electrical   13 of 13 items passed, 573 s
   PASS  slack        42 of 42 items passed, 574 s
   PASS  routing      6 of 6 items passed, 655 s
   PASS  clocks       16 of 16 items passed, 2158 s

Its own extraction reads setup 14 ps better than our reports at SS (+79.0 against +64.9 ps),
and hold at FF within 1 ps (+9.0 against +9.7 ps). It gives 15.2 ps for the worst port register
against our 14.2 ps, 266 ps of clock latency at SS, 23.1 ps of clock skew, 25 ps of clock slew at
TT (the limit is 60) and 56.2% utilization.

==========================  ==============  ===============
figure                      route-01        route-02
==========================  ==============  ===============
worst setup slack, SS (ps)  +63.1           +64.9
worst hold slack, SS (ps)   +21.1           +23.1
worst hold slack, FF (ps)   +9.2            +9.7
worst port register (ps)    7.1 SS, 8.2 FF  14.2 SS, 7.1 FF
hold buffers                4,975           4,400
cells in the final netlist  102,403         102,632
SLVT share                  15.2%           14.8%
design area (um2)           18,743          18,738
port_buffers                49 ports fail   pass
==========================  ==============  ===============

The routed netlist was proved equal to the RTL of commit 4e6ffe4 (``make equiv``, 34 s, ``scan_en``
held at 0), and the layout check passed on the final DEF, chains included.

Not checked in this run: DRC and LVS of the GDS, the power grid's drop and power, and the
testbench on the final netlist.
