route-05: gate simulation mended, and a denser macro grid for IR drop
=====================================================================

.. image:: img/route-05.png
   :width: 400

route-04's gate simulation stopped at once on every run. The cause was in how the bench drove
the netlist: the design took ``rst_n``, ``presetn`` and the APB inputs straight from interface
members, and a netlist (unlike the RTL, where the test-mode multiplexer of the reset
synchronizers folds away) keeps a path from ``rst_n`` and ``presetn`` to outputs through the
port gates. The simulator then set the interface's triggers on every pass, woke the bench's
waiting processes again and never settled. A 30-line reproduction showed the same stop. The
bench now drives those inputs from module variables, and gate simulation and power pass::

   PASS  gatesim      20 of 21 items passed   (the 21st was the pending row, now removed)
   PASS  power        4 of 4 items passed     power_mw=54.011

Static IR drop then read 2.55% on VDD and 2.70% on VSS, both at the report queue macro's supply
terminal, while no standard cell dropped more than 0.92%. That small macro has horizontal M4
supply pins, and the macro grid's M5 straps crossed them only every 2.7 um. We set the macro
straps to a 1.08 um pitch (``macro_strap_m5`` in ``flow/settings.tcl``) and reran the flow from
the grid stage on the same frozen RTL::

   OPEN  ir   fail drop/VDD: 2.1094 % (at most 2), 13.3 mV at u_report.u_report_queue.u_macro
              fail drop/VSS: 2.3037 % (at most 2), 14.5 mV at u_report.u_report_queue.u_macro

==============================  ==============  ==============
figure                          route-04        route-05
==============================  ==============  ==============
macro M5 strap pitch (um)       2.7             1.08
IR drop VDD / VSS               2.55% / 2.70%   2.11% / 2.30%
setup slack at SS (ours, ps)    +58.9           +68.8
hold slack at FF (ours, ps)     +8.3            +9.5
router violations               0               0
sign-off slack, routing, LVS    pass            pass
==============================  ==============  ==============

The drop is still over 2% at that one macro, so it stays open. The report queue sits against the
east edge, where the M7 to M9 straps that feed it are few; the next run should add strap and via
area between M5 and M9 over it. Not rerun on route-05: the whole sign-off (clocks, sdc and the
function checks were last run whole on route-04, on the same RTL and netlist before the grid).
