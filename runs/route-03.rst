route-03: the flow as kept, from floorplan to GDS
=================================================

.. image:: img/route-03.png
   :width: 400

This run repeats route-02 on the same netlist (commit 4e6ffe4) with the flow in the form we
keep. Three things changed, none of them in the design:

- The clock tree is built without the tree builder's own skew limit, which is not one of
  OpenROAD's options (cts-01 compares the two). The builder reported 264 to 279 ps of latency
  and 14.9 ps of skew.
- The reports stage extracts with the platform's rules, writes ``final_SS.spef`` and
  ``final_FF.spef`` and reads them back, as OpenROAD does.
- The global routing stage stops the flow if setup after its repair misses by more than 3% of the
  period or hold misses at all. Here it read +27.0 ps and -7.3 ps before repair, and +53.4 ps and
  +10.0 ps after, so detailed routing went ahead.

Global routing again ended with no overflow (3 gcell edges at their adjusted capacity, all with
free tracks), and detailed routing with no violation. The whole flow took 3 min 24 s on 8
threads, pictures and reports included.

==========================  ===============  ===============
figure                      route-02         route-03
==========================  ===============  ===============
worst setup slack, SS (ps)  +64.9            +67.1
worst hold slack, SS (ps)   +23.1            +25.8
worst hold slack, FF (ps)   +9.7             +8.8
flop clock latency, SS      264.6            258.7
worst port register (ps)    14.2 SS, 7.1 FF  16.4 SS, 7.6 FF
macros against the flops    -34 to -9        -37 to -3
hold buffers                4,400            4,339
cells in the final netlist  102,632          102,496
SLVT share                  14.8%            14.4%
design area (um2)           18,738           18,711
==========================  ===============  ===============

The worst port register is one of the ``fill_`` port, 16.4 ps after the mean at SS::

   group    clock  registers   mean_ps   from_ps     to_ps worst_off_mean_ps
   fill_    clk          388     257.6     249.8     275.1      16.4
   port skew: worst register 16.4 ps off its clock's mean (bound 30 ps)

The worst setup path at SS runs from the window into ``u_match.slot_a_valid`` (+67.1 ps), and
the worst hold at FF is a scan input of the timer's deadline flops (+8.8 ps).

Sign-off on this run, in three ``--only`` runs of its own, passed every item it judged::

   PASS  placement    4 of 4 items passed, 51 s
   PASS  electrical   13 of 13 items passed, 678 s
   PASS  slack        42 of 42 items passed, 679 s
   PASS  routing      6 of 6 items passed, 736 s
   PASS  clocks       16 of 16 items passed, 2299 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  macros       19 of 19 items passed, 96 s
   PASS  lvs          7 of 7 items passed, 170 s
   PASS  drc          3 of 3 items passed, 1365 s
           note: the deck ran on 74 of the die's 368 windows; --seed draws others
           note: 52504 markers lie in 13 rules that stock blocks break too, and are not judged

Antenna is not applicable (the kit has no antenna rules). Sign-off reads setup at SS as +82.2 ps,
hold at FF as +8.8 ps, the worst port register at 15.2 ps, clock latency 259 ps, skew 26.7 ps,
clock slew 30.8 ps at TT and utilization 56.2%. The LVS traced metal and vias to the cells' pins
only, since the kit has no LVS deck, and took the SRAMs as black boxes.

Not checked in this run: power and the static drop (they need the workload on the final
netlist), the testbench and gate simulation, equivalence, crossings and the constraint checks of
the sign-off command, and DRC outside the 74 sampled windows. The GDS holds the four SRAM masters
as empty cells, because the kit has no layout for them.
