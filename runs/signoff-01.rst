signoff-01: the base from a clean checkout
==========================================

``make signoff-base`` ran on a fresh clone of commit a872ab4, with an empty ``build/`` and an
empty ``HOME``. It synthesized the frozen RTL, laid the base out to GDS, ran our own checks on
the final database and then the whole sign-off of ``llme_slice-base``. The layout repeats run
route-06 exactly (setup +76.2 ps and hold +9.1 ps in our reports, the same DEF figures), and the
two stale pending rows that failed route-06 had been removed::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
         pass drop/VDD: 1.0383 % (at most 2), 6.54 mV at u_report.u_report_queue.u_macro
         pass drop/VSS: 0.97825 % (at most 2), 6.16 mV at u_report.u_report_queue.u_macro
   PASS  mutants      2 of 2 items passed
         pass all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 1 set aside)
   SIGNOFF PASS llme_slice-base: 27 passed; not applicable: lock, frozen, antenna, rebuilt,
   levels, faults, record

==================================  =================  =================
figure                              route-06           signoff-01
==================================  =================  =================
how run                             working tree       clean checkout
sign-off verdict                    FAIL (ir, record)  PASS
setup at SS (sign-off)              +88.4 ps           +88.4 ps
hold at FF (sign-off)               +8.9 ps            +8.9 ps
IR drop VDD / VSS (sign-off)        1.04% / 0.98%      1.04% / 0.98%
power on the workload               53.8 mW            53.8 mW
==================================  =================  =================

Our own scripts passed on the final database: equivalence, the layout check, the scan flush of all
16 chains (3,329 shift cycles), the four-state reset check on the RTL and the netlist, the
seven-cycle check (5 to 6 cycles), the port-register skew check (13.0 ps at SS and 8.6 ps at FF)
and the SLVT share (9.18%).

In that clone the lock check found no locked copy of the limits to compare with, and stood as
not applicable. In the release run (release-1.0) it compared them and passed.
