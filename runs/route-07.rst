route-07: the gated base on its new outline
===========================================

.. image:: img/route-07-routed.png
   :width: 400

This run lays out the netlist of run synth-03 (the gated RTL, 352 clock gates) on the outline
that the floorplan rule gives it, 546 rows of 4,095 sites, with the flow of commit d6b841b. Two
things in the flow had to change for the gates, and both came from reading the first clock tree
of the gated netlist:

- The SRAM clock pins were taken off the tree before clock-tree synthesis and hung one level
  early on the flop tree through a buffer of their own. With a gate in front of each pin, the
  stage now hangs the gate there instead, so the macro keeps its early clock through its gate.
- Synthesis leaves those gates at ``ICGx1``. On the first tree the gate took 150 ps and left a
  slew of 230 ps at the macro pin, which clocked the macros 80 ps after the flops and cost 44
  hold buffers on their inputs. The stage now makes each of them an ``ICGx5``, and the macros
  are clocked 28 ps ahead of the registers' mean at SS, about as before.

Every other gate is placed, sized and buffered by the flow as it was. Its clock pin is a sink of
the tree, and the tree builder buffers below it where its registers need it.

==================================  ======================  ======================
figure                              release 1.2 (route-06)  route-07
==================================  ======================  ======================
standard cells after layout         103,933                 103,574
design area with macros (um2)       18,591                  18,578
clock gates                         7                       352
``clk`` flops behind a gate         6,799                   11,978
setup at SS, placed, ideal clocks   +55 ps                  +59.6 ps
setup / hold at SS, routed (ours)   +76.2 / +9.1 ps         +75.9 / +12.6 ps
setup / hold at FF, routed (ours)   not recorded            +187.2 / +6.0 ps
global route overflow               4 tracks                2 tracks
router violations                   0                       0
port registers off their mean       13.6 ps (sign-off)      22.0 ps SS, 15.1 ps FF (ours)
==================================  ======================  ======================

The standard-cell count and area stay just under release 1.2's. Synthesis gave 5,624 fewer
cells, and layout took most of that back: about 2,650 more hold buffers (``HB1`` to ``HB4``) and
1,100 more ``HB2`` repair buffers, beside the 345 new gates.

Clock gates
-----------

The enable of every gate is checked as a setup and hold path to the gate's ``ENA`` pin. The
report of each stage (``reports/7_detail_place.rpt``, ``8_clock_tree_gating.rpt`` and
``12_reports_*.rpt``) gives each gate group's worst slack and the farthest register from its
gate. The deadline decode, which the plan gives about 940 ps at SS, had these worst slacks:

=========================================  ==========  ==========  =============
gate group                                 placed      clock tree  routed, SS
=========================================  ==========  ==========  =============
256 deadline gates (setup)                 +305.3 ps   +224.1 ps   +161.3 ps
64 hold-window gates (setup)               +424.7 ps   +337.2 ps   +381.4 ps
pending memory gates (setup)               +252.0 ps   +123.9 ps   +149.3 ps
every gate (hold, routed at FF)                                    +48.9 ps
=========================================  ==========  ==========  =============

The clock tree takes about 80 ps of the deadline gates' margin, because the gates sit higher in
the tree than their flops, and the routed wires another 60. The pending memories' enable carries
the arbiter's read grant and is the tightest of all, at +149 ps. Each deadline gate's 12 flops lie
within 32.9 um of it, each hold window's within 15.8 um, and each SRAM gate within 2.5 um of its
macro pin.

Insertion delay of the ``clk`` sinks on the routed design, from ``12_reports_SS.rpt``::

   sinks        count      min     mean      max     skew
   gated        11978    270.0    293.6    313.9     43.8
   ungated       4031    275.5    296.3    318.2     42.6
   macro            7    259.3    266.4    270.5     11.2
   registers    16009    270.0             318.2     48.1

Gated and ungated sinks have the same mean within 3 ps, so the gates cost no skew between the
two kinds. The skew of 48 ps across all registers is that of release 1.2's tree plus the deeper
branches below the gates. The ungated RTL of c50d2cf, laid out with the same flow, gave 33 ps
in the same report.

Power
-----

``signoff run --only power,slack,clocks,electrical`` on this layout gave the power of the whole
workload at SS from its instance table: 21.78 mW of cells and macro clock pins plus the fixed
14 mW of the macros, 35.78 mW in all, against 53.77 mW for release 1.2. The slack, electrical
and power checks passed. The run was stopped in its clock checks, which the release run repeats.

==================================  ===========  ===========
group (instance table, mW)          release 1.2  route-07
==================================  ===========  ===========
flops                               11.35        7.08
clock buffers                       4.39         3.45
clock gates                         0.01         0.35
other logic                         3.69         3.45
macros, Liberty                     20.32        7.44
macros, fixed                       14.00        14.00
total                               53.77        35.78
==================================  ===========  ===========

The instance table groups cells by name here (flops, cells named as clock buffers, gates, macros
and the rest), so its rows differ a little from the sign-off's four groups. The flop gates saved
about 4.9 mW in flops and clock buffers against 0.34 mW of new gates, less than run power-01's
middle estimate, and alone they would have left the base at about 48.9 mW, over its goal of 48.3. The
SRAM gates saved 12.9 mW, because the macros' views charge their clock energy on every edge and
each macro is idle in most cycles. That saving rests on the fakeram views, which are estimates.

Not checked in this run: the sign-off's clock checks, IR drop, DRC and LVS (the release run does
them), and the late variant.
