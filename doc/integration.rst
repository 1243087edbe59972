Integration notes for llme_slice
================================

``llme_slice`` is the last-look matcher of one currency pair, and the chip places sixteen of
them. Each is a flat hard block on ASAP7 with seven SRAM macros inside, its signal pins on all
four edges and its supply pins on M9. Signals inside the block use M1 to M7, and M8 and M9 carry
its power grid. Its die is 225.45 by 151.74 um (34,210 um2), around a 3:2 core of 221.13 by
147.42 um inside a 2.16 um margin. That outline comes from the floorplan rule on the gated
netlist of run synth-03 (release 1.3) and is held from then on, the late kit update included.
Releases 1.0 to 1.2 had a die of 227.88 by 153.36 um.

What the block does at its ports and registers is in the interface specification (Interface of
llme_slice). How it is built, and where each budget below comes from, is in the specification
(Last-look matcher slice: specification).

Ports and edges
---------------

Every data port is valid/ready on ``clk``. A transfer happens on a rising edge where both are
high. The budgets give the time outside the block, counted from the mean clock arrival at the
block's port registers, in functional mode at SS.

.. list-table::
   :header-rows: 1
   :widths: 14 44 16 26

   * - interface
     - pins
     - edge
     - outside budget
   * - ``taker_``
     - ``taker_valid``, ``taker_data[127:0]`` in, ``taker_ready`` out
     - west, middle
     - 722 ps each way
   * - ``quote_``
     - ``quote_valid``, ``quote_data[127:0]`` in, ``quote_ready`` out
     - north, west third
     - 500 ps
   * - ``lpr_``
     - ``lpr_valid``, ``lpr_data[63:0]`` in, ``lpr_ready`` out
     - north, middle
     - 500 ps
   * - ``fill_``
     - ``fill_valid``, ``fill_data[127:0]`` out, ``fill_ready`` in
     - north, east third
     - 555 ps
   * - ``rpt_``
     - ``rpt_valid``, ``rpt_data[127:0]`` out, ``rpt_ready`` in
     - east
     - 444 ps
   * - ``vt_``
     - ``vt_valid``, ``vt_time[63:0]`` in
     - south
     - 389 ps
   * - ``apb_``
     - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]`` in, ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` out
     - south
     - 4 ns each way on ``pclk``
   * - clocks, resets
     - ``clk``, ``pclk``, ``rst_n``, ``presetn``
     - south
     - resets asynchronous
   * - scan
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - south
     - shift mode only

The block was closed with each input driven by ``BUFx2_ASAP7_75t_R`` and each output loaded with
2 fF. That load is about the input of one buffer, so the chip must put a buffer right at every
output pin, and no input may be driven more weakly than that cell. Every port but ``test_mode``,
which is held by case analysis, has a buffer of its own inside the block, and every input ready
and output valid and data comes from a flop. The buffers of ``rst_n`` and ``presetn`` drive their
synchronizers' clears and bypass cells.
The block meets hold with inputs that change as early as the clock edge itself (an input delay
of 0).

The sequencer sits across the die, and the taker port has no register stage to spare on either
side. Inside the block only an input buffer, a short wire and the port flop stand behind
``taker_valid`` and ``taker_data``, and only a flop, an AND gate and an output buffer behind
``taker_ready``. The chip must meet its 722 ps with its own repeaters.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - clock
     - functional
     - notes
   * - ``clk``
     - 1111 ps (900 MHz)
     - uncertainty at most 33 ps for setup and 8 ps for hold, as the block was closed with.
       The Liberty views give the block's insertion delay, and its port registers sit within
       30 ps of their mean arrival.
   * - ``pclk``
     - 10 ns (100 MHz)
     - asynchronous to ``clk``, any phase and any ratio of edges, and may stop while no access
       is in flight

In ``shift`` mode both clocks run at 10 ns. Neither clock is divided or generated inside the
block, and no port is timed against a clock other than its own. Both clocks must run while their
reset is asserted, because the core flops reset synchronously.

The block contains 352 clock gates, one of them in front of each SRAM clock pin (two for the
report queue, one per port), and ``scan_en`` is the test enable of every gate.

Resets and their sequencing
---------------------------

``rst_n`` and ``presetn`` are active low, may be asserted at any time without regard to the
clock, and may be released at any time, since each is synchronized inside the block. Their
minimum lengths and effects are in Interface of llme_slice, section Resets. The two resets are
independent and may come in either order, alone or together. A reset of one domain leaves the
other working.

After ``rst_n`` is released the block clears its timeout wheels, and ``taker_ready``,
``quote_ready`` and ``lpr_ready`` stay low until then. Every APB access in that time ends with
``apb_pslverr``, a read of ``STATUS`` included. Software therefore polls ``STATUS`` until a read
completes without error and shows bit 0 set, and then writes ``TICK_SHIFT`` and the ``HOLD``
registers again, because ``rst_n`` returns them to their reset values (``TICK_SHIFT`` 8 and
``HOLD`` 16 ticks).
``presetn`` alone leaves every register as it was.

``rst_n`` closes every open record but leaves the pending records' generations as they were, so
each id's generations count on from the fills sent before it. The LP side may still answer those
fills after the reset, and each such answer is dropped and reported as ``STALE``.

What the block expects of its neighbours
-----------------------------------------

- Every sender holds valid high and the data stable from the cycle it raises valid until the
  transfer. The block holds its own outputs to the same rule.
- The sequencer sends one order per transfer and may find ``taker_ready`` low for long periods
  when all 128 taker contexts are in use.
- The LP side returns, in each response, the pending id, generation and LP of the fill that
  it answers. A late, duplicated or mismatched response is harmless. The block drops it and
  reports it as ``STALE``.
- The receiver of ``rpt_`` takes reports at the rate they come, one per two cycles on average.
  After ``rpt_ready`` was low, the two reports held at the port can leave in consecutive cycles.
  While ``rpt_ready`` stays low the block keeps working until its report queue (32 reports) and
  its two-entry report buffer are full, and then every event that makes a report waits, which in
  turn stops the other ports.
- Venue time follows real time, never goes backwards, and a sample (``vt_valid`` high) comes at
  least once per fine tick (256 ns at the default ``TICK_SHIFT``). A timeout can come as late as
  the gap between samples. After a jump forward the block works through every tick in between.
- ``TICK_SHIFT`` is only changed while no order is open, because a change moves every open
  deadline in time.
- The APB master follows the usual APB protocol. Each access takes a few cycles of each clock,
  with ``apb_pready`` low meanwhile.

Scan
----

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
``clk`` flops, balanced to within one flop, and chain 15 the ``pclk`` flops. The spare flops are
on the chains like the others. For shift, drive ``scan_en`` and ``test_mode`` to 1 and run both
clocks at up to 100 MHz. ``test_mode`` bypasses the reset synchronizers, so ``rst_n`` and
``presetn`` act directly and must be held high. In functional mode both are tied to 0, and each
synchronizer's bypass (an inverter and an AO22 kept as built) then passes only the synchronized
reset, so the reset pins reach no flop but the synchronizers'. The scan flops have only a QN
output, so a chain may invert between two flops. The final netlist shows the order of each chain
and where it inverts. The synchronizers and the SRAM contents are not on any chain.

Power
-----

``VDD`` and ``VSS`` enter on the block's M9 straps, which are its supply pins along their whole
length. Static IR drop inside the block is signed off at SS, with 2 mW in each SRAM, at 2% of
the supply per rail. That 2% is measured from the M9 pins. The chip's own grid and bumps add
their drop on top, so the chip must share its budget between the two levels. The block's
workload power at SS is given in the run records of each release.

Hand-off views
--------------

``make handoff`` builds the views of both variants from their final databases, the installed
kit's (base) from ``build/base/layout/final.*`` and the late kit update's (late) from
``build/late/layout/final.*``, and then checks them. ``make handoff VARIANT=base`` or
``VARIANT=late`` builds one alone. The views land in ``build/VARIANT/handoff/``, and none of
them is committed. The ECO script ``flow/eco.tcl`` goes to the chip with them.

``make signoff`` builds and checks the views of both kits as its last step. An earlier release is
rebuilt, views included, by ``make signoff`` on a checkout of its own commit: 00c1d5e for release
1.0, 58f6f57 for release 1.1, 70a229c for release 1.2, ad0346e for release 1.3 and 19d9078 for
release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 14 30 14 16 26

   * - view
     - file
     - kit
     - corner
     - mode
   * - GDS
     - ``llme_slice.gds``
     - base, late
     - any
     - any
   * - database
     - ``llme_slice.def``, ``llme_slice.odb``
     - base, late
     - any
     - any
   * - LEF abstract
     - ``llme_slice.lef``
     - base, late
     - any
     - any
   * - Liberty
     - ``llme_slice_SS.lib``, ``llme_slice_TT.lib``, ``llme_slice_FF.lib``
     - base, late
     - SS, TT, FF
     - ``func``
   * - netlist
     - ``llme_slice.v``
     - base, late
     - any
     - any
   * - SPEF
     - ``llme_slice_SS.spef``, ``llme_slice_TT.spef``, ``llme_slice_FF.spef``
     - base, late
     - SS, TT, FF
     - any
   * - SDC
     - ``llme_slice.func.sdc``, ``llme_slice.shift.sdc``
     - base, late
     - SS, TT, FF
     - ``func``, ``shift``
   * - ECO patch
     - ``llme_slice.eco.patch``
     - late
     - any
     - any

The GDS, the databases and the netlist are the layout's own final files. The DEF reads in any
tool that reads DEF. The ``.odb`` file is the router's own database and reads only in the router
that wrote it. The kit has no layout for its fakeram
and fakeregfile macros, so the GDS refers to them by name only. The netlist has scan stitched
and the macros as instances. The LEF is the router's abstract of the routed block, with the
supply pins ``VDD`` and ``VSS`` on M9. The two kits' abstracts have the same pins and size, and
differ only in a few obstruction shapes on the implant layers where the ECO resized cells.

Each Liberty view is written in a session of its own, with only its corner's cells loaded and
its corner's parasitics read, from the functional constraints without their
``set_driving_cell`` lines. The chip's own driver of each input then counts once. Read the views
with the 5% cell derate that the block was closed with. Their clock-to-output arcs hold the
block's delays without it, and come out 5% short when read without it (seen on route-05 at SS),
while their setup and hold arcs already contain it.

The SPEF of each corner is extracted with the kit's RC rules (the late kit's raise wire
capacitance). ASAP7 has one set of rules, so the three files hold the same parasitics, apart from
the rounding of a few coupling capacitances. The SDC of each mode is the committed file as read
on the routed block with all three corners loaded, written out by the router. It needs no other
file, and its port budgets refer to the register inside the block whose clock arrival lies
nearest the mean at every corner. The reasons for its exceptions are in ``constraints/``.

The ECO patch is the ECO's change of the netlist against the base netlist, a unified diff of the
two final netlists that the ECO's own rule (``make eco-patch``) writes to
``build/late/llme_slice.eco.patch``. The hand-off copies it, and ``make handoff`` for the late
kit runs that rule first.

What was checked
~~~~~~~~~~~~~~~~

Every check is a make rule that fails on a bad result, and ``make handoff-check-test`` shows each
of them failing on the broken copies in ``tests/cases/handoff/``.

- Files. Each view is present, not empty, and opens with the header of its format (the GDSII
  header record, LEF ``VERSION`` and ``MACRO llme_slice``, a Liberty library with the cell
  ``llme_slice``, ``module llme_slice``, a SPEF header for ``llme_slice``, an SDC with
  ``current_design llme_slice`` and a clock, a unified diff).
- LEF. The router reads the abstract back. Its signal pins must equal the netlist's ports in name
  and direction, its size must equal the die of the final DEF, and ``VDD`` and ``VSS`` must be
  there as power and ground with shapes on M9.
- Liberty against flat timing. The final netlist with the corner's SPEF, and a wrapper that holds
  the corner's Liberty view as its only cell, are timed with the same constraints. These are the
  view's constraints with every port delay at 0 against the port's clock at the pin and no clock
  uncertainty. The resets, whose max delay ignores clock latency, get a zero input delay on the
  clock they reset instead. At each port the setup and hold figure of an input, and the late and
  early clock-to-output of an output, must agree within 2 ps. That is a quarter of the 8 ps hold
  uncertainty, which a view must not use up at the chip, and several times what interpolation in
  the view's tables gives.

The table comes from run release-1.0, on which ``make signoff`` built and checked the views of
both kits. Runs release-1.2 and release-1.3 built them again and passed every check. In
release-1.3 each timing view was within 0.67 ps of flat timing at every corner on both kits, and
the LEF has the new outline of 225.45 by 151.74 um.

========  ======  ============================  ==================  ===============================
kit       corner  port figures within 2 ps      largest difference  at
========  ======  ============================  ==================  ===============================
base      SS      1,326 of 1,326                0.59 ps             ``fill_data[15]``, late output
base      TT      1,326 of 1,326                0.50 ps             ``quote_ready``, late output
base      FF      1,326 of 1,326                0.34 ps             ``apb_pready``, late output
late      SS      1,326 of 1,326                0.58 ps             ``fill_data[47]``, late output
late      TT      1,326 of 1,326                0.38 ps             ``fill_data[104]``, late output
late      FF      1,326 of 1,326                0.40 ps             ``fill_data[23]``, late output
========  ======  ============================  ==================  ===============================

On both kits the LEF showed 770 signal pins equal to the netlist's 770 ports, a size of 227.88 by
153.36 um equal to the die, and 21 shapes each of ``VDD`` and ``VSS`` on M9. Every file had its
header: 13 on the base kit and 14 on the late kit, with the ECO patch.

What was not checked
~~~~~~~~~~~~~~~~~~~~

- No DRC, LVS or antenna check was run on the abstract. The GDS and the netlist are the layout's
  files, whose DRC, LVS and equivalence belong to sign-off and were not run again here.
- The Liberty views were compared at one point of their tables, with no input slew and a 2 fF
  load on each output. Other slews and loads, the clock pins' insertion delay and pulse-width
  arcs, and the clock-domain exceptions inside the block, which the view leaves out, were not
  compared. There is no view of ``shift`` mode.
- Hold from ``rst_n`` and ``presetn`` is a false path in the block's constraints, so the views
  have no hold arc from them and the comparison has no figure there.
- The SDC, SPEF, netlist, DEF and database files and the ECO patch were checked only for their
  headers.

Late kit update
---------------

The late kit bans a set of cells (full and half adders, majority cells, the three-by-three
AOI and OAI family, and the fractional-drive inverters and buffers) and raises wire capacitance
by 10% on M1 to M3 and 6% on M4 to M7. We take it by ECO on the signed-off block. Macros, pins
and outline stay exactly where they were, so the LEF and the chip's placement of the block do not
change. The Liberty views, netlist, SPEF and GDS do change, and the chip takes the late set once
the update lands. The late views hold no banned cell.

Spare cells and metal-only fixes
--------------------------------

The block holds 59 clusters of spare cells, 1,357 cells in all, so that a small
change of function can be made on the metal and via layers alone, with the base layers of the
late database as they are. Every standard cell must have a full cluster within 25 um and a second
within 40 um. Their mix, spread, ties and scan are in the specification (section Spare cells).
Release 1.5 made the first, at commit 19d9078 (below).

Which clusters serve a unit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix draws on the full clusters nearest the logic that it changes. ``make spare-report`` lists
every cluster with its unit region (the unit with the most cells within 10 um of the cluster's
centre), the spare flops by clock and chain, and for every standard cell the distance to its
nearest and second-nearest full cluster. It fails on a layout without spares, on a cluster that
is not full, and on a cell more than 25 or 40 um away. The unit region, not the unit that the
plan placed a cluster for, is what counts, because a unit's densest logic can lie among another
unit's cells. The report of run release-1.4 holds the clusters and distances of the released
layout.

Besides the 29 grid clusters and the fill clusters, the plan gives each unit clusters of its own
where its placed logic is densest. The six clusters in the channels of the south macro row serve
the timer and pending logic there.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - unit
     - clusters
     - flops on
   * - ``u_match``
     - 3
     - ``clk``
   * - ``u_arbiter``, ``u_window_bid``, ``u_window_ask``, ``u_report``, ``u_taker_ingress``,
       ``u_timer``
     - 2 each
     - ``clk``
   * - ``u_apb_regs``
     - 2
     - ``pclk`` (chain 15)
   * - ``u_quote_ingress``, ``u_pending``, ``u_context``
     - 1 each
     - ``clk``

The plan skips a unit's cluster where every dense bin of the unit already has a cluster within
12 um, and says so in the placement log. In this revision all 20 are placed. A fix that needs a new ``pclk`` register takes a flop from one of the two
APB clusters. Every other spare flop is on the ungated ``clk``, so a fix in either domain needs
no new crossing.

Making a fix
~~~~~~~~~~~~

The fix is a script on the signed-off late database, with the RTL change as a patch in ``eco/``,
as for the late ECO. It works in this order:

1. Choose spares in the nearest full clusters, about half of a large fix from each of the two.
2. Cut the pins that the fix uses from their cluster's tie nets, and connect them to new nets or
   to the design's nets: the inputs and output of a gate, or the ``D`` of a flop and new loads
   on its ``QN``, which still drives the next flop's ``SI``. A used flop keeps its clock, ``SE``
   and place in its chain. Unused inputs stay tied, and unused outputs stay open.
3. Keep the wiring of every net that the fix does not touch. Start with
   ``global_route -start_incremental``, make the edits, and destroy the wires
   (``odb::dbWire_destroy``) of the nets whose pins changed and of no other. Then
   ``global_route -end_incremental`` and ``detailed_route`` route the opened nets.
4. Place, move and resize no cell, and leave the fill and the clock tree as they are. Timing
   misses are mended with spares as well.

The fix gets a sign-off variant of its own with the late variant's limits, started from the late
database. Its ``[frozen]`` table keeps the base layers and leaves out what a change of function
must change:

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - item
     - kept
     - why
   * - ``base_layers``, ``placement``
     - yes
     - the same cells, masters and fill in the same places, so the layers below metal 1 (the
       FEOL and the cells) are those of the late layout
   * - ``clock_tree``
     - yes
     - the spare flops are sinks of the tree already
   * - ``ports``, ``pins``, ``pin_order``, ``outline``
     - yes
     - the chip's view of the block does not change
   * - ``logic``, ``netlist``
     - no
     - a functional fix must change them, and equivalence of the fixed netlist with the patched
       RTL stands for them
   * - ``layers``
     - M6 to M9, V5 to V8
     - the masks that the fix does not remake, fixed before the fix is drawn

The ECO change check of such a fix must count as changed only the spares that it uses, and find
every other cell as the late database holds it.

Release 1.5 used this procedure for the quantity guard at commit 19d9078, with ``flow/eco2.tcl``
as the fix and ``make eco2-check`` as its change check. Two things differ from the steps above.
First, each port took one gate from one cluster, because the late netlist already carries the OR
of quantity bits 23 to 20. Second, the router ran without an incremental global route, with every
routed net outside the fix held as special wiring, because the router otherwise moves
neighbouring wires and drops the wiring of nets that it has no guides for. Run eco2-01 used an
``AO22x1`` of cluster 08 for the quote port and an ``OR2x2`` of cluster 00 for the taker port, and
lists the changed nets with their layers and slack. These scripts stay in the tree, outside the
build, and ``make signoff`` on that commit runs them. The base and late databases carry the guard
in their RTL (specification, section Release 1.5: quantity guard).
