power-01: where release 1.2's workload power goes, and what gating 5,300 flops can save
=========================================================================================

Release 1.2 measures 53.77 mW on the base variant (workload run, mode func, SS), and release 1.3
is to bring that to 48.3 mW (base) and 48.8 mW (late) by moving wide register banks behind
clock gates (architecture plan, section Release 1.3: clock gating for power). The plan's
estimate of about 6 mW (11%) was made from Liberty pin figures. This run measures the same
things in the signed-off release 1.2 database before any RTL changes.

Nothing was built or run again. The inputs are the sign-off command's base run folder of the
release-1.2 run (commit 70a229c, signoff 1.6d): ``report.json``, the per-instance table
``power/instances.tsv`` that its power check wrote with the workload activity and SS parasitics,
and the macro Liberty files it read. The flops and the clock tree were taken from the routed
netlist ``final.v`` of the same build with ``scripts/clock_gating_report.py`` and joined with the
instance table by instance name. Every one of the 103,933 netlist cells is in the table, and
the table's other 501,905 rows are fillers and tap cells at 0 W.

Power by group
--------------

Sorting the table's cells into the sign-off's four groups gives back its figures to the last
digit. The clock network holds the 892 clock-tree buffers and the 7 gates, the sequential group
the 16,078 flops and the macro group the seven SRAMs. Everything else is combinational.

================  ========  =========  =========  ========  ======
group             internal  switching  leakage    total     share
================  ========  =========  =========  ========  ======
clock network     1.493     2.974      0.026      4.493     8.4%
sequential        10.757    0.201      0.393      11.351    21.1%
combinational     0.789     1.904      0.908      3.601     6.7%
macros, Liberty   19.395    0.025      0.902      20.322    37.8%
macros, fixed                                     14.000    26.0%
total             32.434    5.104      2.230      53.768    100%
================  ========  =========  =========  ========  ======

Figures are in mW. The report's own lines::

   "power_mw": 53.76786134532525, "clock_power_mw": 4.493226924211058,
   "sequential_power_mw": 11.350804097828515, "combinational_power_mw": 3.60149700044764,
   "macro_power_mw": 34.322333322837956

So the macros are 34.3 mW of the 53.8 mW, not the 14 mW of the fixed figure alone, and the
standard cells that gating can act on draw only 19.4 mW. A 10% cut of the whole must therefore
come out of that 19.4 mW, which is 28% of it.

Macros
------

The fixed part is the locked 2 mW a macro (``macro_mw`` in the limits file), 14.0 mW for seven
macros. The other 20.3 mW comes from the macros' Liberty. Each model charges 1.345 pJ on every
rising and every falling edge of its clock pin, whatever its enables do, and only 0.013 pJ for a
toggle of ``ce_in``, ``we_in``, an address or a data bit. At the workload's 1.112 ns period one
clock pin costs 2 x 1.345 pJ / 1.112 ns = 2.419 mW, and the table agrees:

=============================  ======================  ========  =========  =======  =====
macro                          cell                    internal  switching  leakage  total
=============================  ======================  ========  =========  =======  =====
u_context.u_context_mem_hi     fakeram7_128x64         2.429     0.000      0.129    2.558
u_context.u_context_mem_lo     fakeram7_128x64         2.429     0.002      0.129    2.560
u_pending.u_pending_mem_hi     fakeram_256x64          2.427     0.009      0.129    2.565
u_pending.u_pending_mem_lo     fakeram_256x64          2.427     0.009      0.129    2.565
u_report.u_report_queue        fakeregfile_64x64       4.844     0.005      0.129    4.978
u_timer.u_coarse_wheel         fakeram7_64x256         2.419     0.000      0.129    2.548
u_timer.u_fine_wheel           fakeram7_64x256         2.419     0.000      0.129    2.548
=============================  ======================  ========  =========  =======  =====

The report queue has two clock pins (``rclk`` and ``wclk``), so it counts twice. Eight clock pins
make 19.35 mW of the 19.40 mW internal power. What the enable, address and data pins add on top
of the clock pin is 0.3 uW on the coarse wheel and at most 10 uW on the context memories, and the
switching column is the read data driving its loads. The macro part therefore depends only on
how often a macro's clock toggles, not on how often the macro is accessed. The seven macro clock
buffers (``macro_clock_buffer_0`` to ``_6``) add 0.09 mW to the clock group.
Note that these figures rest on the kit's abstract SRAM models and are estimates.

Flops by unit
-------------

``make clock-gating-report`` on the routed netlist of release 1.2
(``GATING_NETLIST=.../base/layout/final.v``)::

   unit                   cells   flops   gates   gated  direct    pclk  gated share of clk flops
   u_apb_regs              1039    1039       0       0     972      67      0.0%
   u_apb_reset                4       2       0       0       0       2         -
   u_arbiter                125     125       0       0     125       0      0.0%
   u_context                410     397       1     135     262       0     34.0%
   u_core_reset               4       2       0       0       2       0      0.0%
   u_match                 1752    1752       0       0    1752       0      0.0%
   u_pending               1054    1051       1     136     915       0     12.9%
   u_port_reset_sync          4       2       0       0       2       0      0.0%
   u_quote_ingress          184     184       0       0     184       0      0.0%
   u_report                 807     742       1     384     358       0     51.8%
   u_response_ingress        98      98       0       0      98       0      0.0%
   u_taker_ingress          297     297       0       0     297       0      0.0%
   u_timer                 4449    4445       2     512    3933       0     11.5%
   u_window_ask            2972    2971       1    2816     155       0     94.8%
   u_window_bid            2973    2971       1    2816     155       0     94.8%
   (no unit)              87761       0       0       0       0       0         -
   total                 103933   16078       7    6799    9210      69     42.5%

The synthesized netlist of the same build gives the same flop, gate and share columns (88,363
cells, no clock-tree buffers). Every flop carries its unit's name, and the unnamed cells are the
logic, the clock tree and the buffers that the layout added.

The main register groups, by name, with their flops and their measured power:

====================  ==============================  =====  ========  =========
unit                  register                        flops  clocking  uW a flop
====================  ==============================  =====  ========  =========
u_timer               deadline                        3072   clk       0.951
u_timer               due                             256    clk       0.954
u_timer               merge_word                      256    gated     0.170
u_timer               cascade_word                    256    gated     0.024
u_timer               queue_deadline, queue_id        160    clk       0.919
u_apb_regs            hold                            768    clk       0.955
u_apb_regs            counters, response_data         192    clk       0.946
u_apb_regs            prdata_reg, request_*           56     pclk      0.13
u_match               fill_entry                      384    clk       0.991
u_match               sweep_* (eight registers)       508    clk       0.935
u_match               slot_a_*, slot_b_*, slot_r_*    730    clk       1.066
u_pending             claimed, live, used             768    clk       0.954
u_pending             read_record                     128    clk       1.583
u_pending             held_record, held_id            136    gated     0.230
u_context             in_use                          128    clk       0.952
u_context             read_context                    118    clk       0.985
u_context             held_context                    128    gated     0.281
u_report              out_report                      256    clk       1.033
u_report              read_low                        64     clk       1.003
u_report              buffered, writer_report         384    gated     0.555
u_window_ask, _bid    g_place.u_entry.entry           5520   gated     0.308
u_taker_ingress       entry, port_data                292    clk       1.624
====================  ==============================  =====  ========  =========

Power by unit
-------------

Flops and gates carry their unit's name, and so do the clock buffers below a gate and the
macros. The combinational cells (3.60 mW) and the ungated clock tree (3.55 mW without the macro
buffers) are shared and were not split by unit.

==================  ===================  ===================  ========  =======
unit                flops on clk         gated flops          gates     macros
==================  ===================  ===================  ========  =======
u_timer             3.747 (0.95)         0.050 (0.10)         0.021     5.096
u_match             1.786 (1.02)
u_pending           0.956 (1.04)         0.031 (0.23)         0.015     5.130
u_apb_regs          0.926 (0.95)
u_taker_ingress     0.481 (1.62)
u_report            0.371 (1.04)         0.213 (0.56)         0.092     4.978
u_context           0.254 (0.97)         0.038 (0.28)         0.017     5.119
u_quote_ingress     0.193 (1.05)
u_window_bid        0.159 (1.03)         0.879 (0.31)         0.359
u_window_ask        0.157 (1.01)         0.859 (0.31)         0.352
u_arbiter           0.135 (1.08)
u_response_ingress  0.102 (1.04)
resets              0.005 (1.19)
total               9.272 (1.01)         2.070 (0.30)         0.856     20.322
==================  ===================  ===================  ========  =======

Figures are in mW, with uW a flop in parentheses. The gates column holds each unit's gates and
the clock buffers below them, and the macros column the Liberty part of its macros.

The 69 pclk flops draw 0.009 mW (0.13 uW each). A flop clocked every cycle costs about 0.95 uW
even when it never changes (the deadline bank's switching power is 0.001 uW a flop), and almost
all of that is its clock pin's internal energy, about 1.03 fJ a cycle. A gated flop whose gate
stays shut costs its leakage alone (``cascade_word``, 0.024 uW). Gated banks that load often
cost between 0.23 and 0.55 uW a flop.

The ungated clock tree from ``clk`` (510 buffers) draws 3.63 mW, 3.55 mW of it in the 503
buffers that reach the 9,210 directly clocked flops and the 7 gates, which is 0.385 uW for each
such sink. The buffers below the seven gates draw 0.84 mW, nearly all of it below the two window
gates, and the gates themselves 0.014 mW.

Estimate for release 1.3
------------------------

The plan gates about 5,300 flops. We took them as the deadlines (3,072) and hold windows (768),
which stay idle in the workload (828 fills over 5,610 cycles load a given deadline about three
times, and software writes no hold window), and about 1,460 sweep and staging flops (the eight
sweep registers, ``fill_entry``, ``out_report``, ``read_low``, ``read_context`` and
``read_record``), which load often. For these we assumed the range of the gated staging banks
that exist now.

==============================================  =======  =======
item                                            low      high
==============================================  =======  =======
deadlines and hold windows, 3,840 flops         3.55     3.55
sweep and staging, 1,458 flops                  0.70     1.17
clock tree, 0.385 uW for each sink taken off    1.38     1.90
new gates, about 370, their own power           -0.32    -0.32
saving                                          5.31     6.30
base, from 53.77 mW                             48.46    47.47
late, from 54.28 mW                             48.97    47.98
==============================================  =======  =======

Figures are in mW. The deadlines go from 0.951 to 0.03 uW a flop and the hold windows from 0.955
to 0.024 uW. The sweep and staging flops draw 1.03 uW a flop now and 0.55 (low) or 0.23 uW (high)
once gated.

For the tree, the high column takes 5,300 flop pins off and puts 370 gate pins on at a flop's
share each. The low column weights each gate by its clock pin capacitance (2.14 fF against
0.46 fF for SDFHx1, so 4.6 flops' worth). The new gates' own power is that of the present idle
cascade gate (0.70 uW) for the 320 gates of idle banks and about 2 uW for the 50 others, like the
window gates. The enable multiplexers that the gates replace were not counted, because their
inputs hardly toggle in the idle banks and their leakage is under 0.1 mW.

The plan's figure of about 6 mW is confirmed in size and corrected in its detail. The saving is
5.3 to 6.3 mW, about 5.8 mW (10.8%) in the middle. A flop clocked every cycle costs 1.34 uW
(0.95 uW in the flop and 0.385 uW in the tree), close to the plan's 1.4 uW. The gates cost about
0.3 mW of their own, and their pin load is in the tree figure. The goals need 5.47 mW on base
and 5.48 mW on late, so they are met in the middle of the range with only about 0.3 mW to
spare, and missed by about 0.2 mW at its low end, where the staging registers load as often as
the report buffer does now. The deadline bank alone brings 2.8 mW in the flops and 0.7 to 1.1 mW
in the tree.

The larger lever lies in the macros. Their 19.35 mW of clock-pin energy is charged on every edge
whether a macro is accessed or not, so a clock gate in front of a macro that is idle most cycles
would lower the sign-off figure far more than any flop bank. That changes the architecture and
is not in the plan. We only note it here, because the abstract models give no basis for a real
SRAM's figure.

Not checked
-----------

- The late variant's breakdown. Only the base run's table was read, and the late figure of
  54.28 mW was taken from the plan.
- The load rates of the sweep and staging groups. The activity file names RTL nets, which we did
  not map to the routed netlist, so the range above stands in for them.
- How many gates release 1.3 really adds, and how the clock tree will be rebuilt around them.
  The tree figure scales the present tree by its sinks.
- Glitch power, which the sign-off command leaves out because its activity comes from a
  simulation without cell delays.
