Integration notes for llme_slice
================================

``llme_slice`` is the last-look matcher of one currency pair, and the chip places sixteen of
them. Each is a flat hard block on ASAP7 with seven SRAM macros inside, its signal pins on all
four edges and its supply pins on M9. Signals inside the block use M1 to M7, and M8 and M9 carry
its power grid. Its core is a 3:2 rectangle of about 200 by 134 um at the first estimate, inside
a 2.16 um margin. The outline is fixed at RTL freeze and does not move after that, the late kit
update included.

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
output pin, and no input may be driven more weakly than that cell. Every port has a buffer of
its own inside the block, and every input ready and output valid and data comes from a flop.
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
     - asynchronous to ``clk``, any phase and any ratio of edges

In ``shift`` mode both clocks run at 10 ns. Neither clock is divided or generated inside the
block, and no port is timed against a clock other than its own. Both clocks must run while their
reset is asserted, because the core flops reset synchronously.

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

What the block expects of its neighbours
-----------------------------------------

- Every sender holds valid high and the data stable from the cycle it raises valid until the
  transfer. The block holds its own outputs to the same rule.
- The sequencer sends one order per transfer and may find ``taker_ready`` low for long periods
  when all 128 taker contexts are in use.
- The LP side returns, in each response, the pending id, generation and LP of the fill that
  it answers. A late, duplicated or mismatched response is harmless. The block drops it and
  reports it as ``STALE``.
- The receiver of ``rpt_`` takes reports at the rate they come, at most one per two cycles. While
  ``rpt_ready`` stays low the block keeps working until its report queue (32 reports) and its
  two-entry report buffer are full, and then every event that makes a report waits, which in
  turn stops the other ports.
- Venue time never goes backwards, and a sample (``vt_valid`` high) comes at least once per fine
  tick (256 ns at the default ``TICK_SHIFT``). A timeout can come as late as the gap between
  samples. After a jump forward the block works through every tick in between.
- ``TICK_SHIFT`` is only changed while no order is open, because a change moves every open
  deadline in time.
- The APB master follows the usual APB protocol. Each access takes a few cycles of each clock,
  with ``apb_pready`` low meanwhile.

Scan
----

The block has full scan in 16 chains, ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 14 hold the
``clk`` flops, balanced to within one flop, and chain 15 the ``pclk`` flops. For shift, drive
``scan_en`` and ``test_mode`` to 1 and run both clocks at up to 100 MHz. ``test_mode`` bypasses
the reset synchronizers, so ``rst_n`` and ``presetn`` act directly and must be held high. In
functional mode both are tied to 0. The scan flops have only a QN output, so a chain may invert
between two flops. The final netlist shows the order of each chain and where it inverts. The
synchronizers and the SRAM contents are not on any chain.

Power
-----

``VDD`` and ``VSS`` enter on the block's M9 straps, which are its supply pins along their whole
length. Static IR drop inside the block is signed off at SS, with 2 mW in each SRAM, at 2% of
the supply per rail. That 2% is measured from the M9 pins. The chip's own grid and bumps add
their drop on top, so the chip must share its budget between the two levels.

Hand-off views
--------------

The Makefile builds every view from a clean checkout, once from the installed kit (base) and
once from the late kit update (late).

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - view
     - contents
   * - GDS
     - the routed block with its standard cells merged. The kit has no layout for its fakeram
       and fakeregfile macros, so the GDS refers to them by name only.
   * - LEF
     - outline, pins and obstructions, for placement at chip level
   * - Liberty
     - one timing view per corner (SS, TT, FF) in functional mode, written one corner per session
       and from constraints without a driving cell, so that the chip's own drivers count once
   * - netlist
     - the final Verilog netlist with scan stitched and the macros as instances
   * - SPEF
     - the block's extracted parasitics
   * - SDC
     - the block's constraints for ``func`` and ``shift``

The signed-off databases of both variants, the ECO script and its patch come with the views.

Late kit update
---------------

The late kit bans a set of cells (full and half adders, majority cells, the three-by-three
AOI and OAI family, and the fractional-drive inverters and buffers) and raises wire capacitance
by 10% on M1 to M3 and 6% on M4 to M7. We take it by ECO on the signed-off block. Macros, pins
and outline stay exactly where they were, so the LEF and the chip's placement of the block do not
change. The Liberty views, netlist, SPEF and GDS do change, and the chip takes the late set once
the update lands. The late views hold no banned cell.
