Last-look matcher slice: specification
======================================

The slice is the matcher of one currency pair. It keeps every liquidity provider's (LP's) quote
tiers in a sorted window per side, sweeps taker orders against that window, and holds the swept
quantity while each LP takes its last look. An accept commits the quantity and reports it. A
reject or a timeout gives the quantity back at its original place in the queue and matches the
rest of the order again. The chip carries sixteen slices, one per pair.

We build it as one flat block, ``llme_slice``, on ASAP7 at 900 MHz (``clk``, 1111 ps), with about
48,000 standard cells and seven SRAM macros. What the slice does at its ports and registers is
in the interface specification (Interface of llme_slice), and field layouts and record formats
are in the package ``llme_pkg``. This document covers how the slice is built and why its sizes
and margins are what they are. The one size parameter is ``WINDOW_DEPTH``, the entries per side,
24 in this design and allowed from 24 to 40.

Units
-----

Every unit is one module in one file. SRAMs, clock gates and synchronizers are only ever
instantiated through their wrappers.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - unit
     - modules
     - job
   * - ingress
     - ``llme_taker_ingress``, ``llme_quote_ingress``, ``llme_response_ingress``
     - port registers, two-entry skid buffers, field decode and checks
   * - event arbiter
     - ``llme_event_arbiter``
     - gives the window engine one event per two-cycle slot
   * - sorted window
     - ``llme_window`` (one per side), ``llme_window_entry``
     - ranked entries with insert, delete, restore, take, return and commit
   * - match
     - ``llme_match``, ``llme_context``
     - sweeps, provisional fills, taker contexts
   * - pending records
     - ``llme_pending``, ``llme_find_first``
     - pending-id allocation, records, response lookup and the stale check
   * - timer
     - ``llme_timer``
     - fine tick, fine and coarse wheels, cascade, due ids
   * - reports
     - ``llme_report``
     - report buffer, report queue, 128-bit execution reports
   * - APB registers
     - ``llme_apb_regs``
     - hold windows, ``TICK_SHIFT``, counters, the crossing into ``clk``
   * - wrappers
     - ``llme_sram_256x64``, ``llme_sram_128x64``, ``llme_sram_64x256``, ``llme_rf_64x64``,
       ``llme_clock_gate``, ``llme_sync``, ``llme_reset_sync``
     - the only places where a macro, an ICG cell or a synchronizer flop appears

Records
-------

Prices are 24-bit ticks, quantities 24-bit lots, LP ids 6 bits (64 LPs) and tiers 2 bits (four
per LP and side). The arrival number is 48 bits and counts quote sets. At one set every two
cycles it wraps after 2^48 x 2.222 ns, about 7.2 days, which is longer than a trading week. The
slice is reset at the weekly close, so the wrap is never reached.

.. list-table:: Window entry (flip-flops, 115 bits)
   :header-rows: 1
   :widths: 25 12 63

   * - field
     - bits
     - use
   * - valid, restored
     - 1 + 1
     - a restored entry comes from a return whose live entry had gone
   * - price, arrival
     - 24 + 48
     - the rank key, best price first and then earliest arrival
   * - qty
     - 24
     - available lots (a live entry may sit at 0)
   * - open_count
     - 9
     - open pending records taken from this entry
   * - lp, tier
     - 6 + 2
     - owner of the quote

.. list-table:: Pending record (two 64-bit macros, 128 bits)
   :header-rows: 1
   :widths: 40 12 48

   * - field
     - bits
     - use
   * - price, arrival
     - 24 + 48
     - finds the entry again on a return
   * - qty
     - 24
     - reserved lots
   * - lp, tier, side
     - 6 + 2 + 1
     - owner of the quote, and the LP that must answer
   * - context_id
     - 7
     - the taker context of the order
   * - generation
     - 16
     - part of the tag carried by the fill and the response

The record holds no deadline. Each pending id keeps its 12-bit deadline tick in flip-flops in
the timer, where the wheels need it every cycle.

.. list-table:: Taker context (two 64-bit macros, 128 bits)
   :header-rows: 1
   :widths: 40 12 48

   * - field
     - bits
     - use
   * - order_id
     - 32
     - returned in every fill and report
   * - limit, remaining
     - 24 + 24
     - worst price, and lots neither reserved nor committed
   * - side
     - 1
     - which window the order sweeps
   * - open_count
     - 9
     - open pending records of the order
   * - excluded LPs
     - 4 x (6 + 1)
     - LPs that rejected or timed out, with a valid bit each
   * - waiting
     - 1
     - the order waits for a sweep entry
   * - spare
     - 9
     - unused

Memories and their schedules
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 20 26 32

   * - store
     - size
     - macro
     - wrapper instances
   * - pending records
     - 256 x 128
     - 2 x ``fakeram_256x64``, one address
     - ``u_pending_mem_lo``, ``u_pending_mem_hi``
   * - taker contexts
     - 128 x 128
     - 2 x ``fakeram7_128x64``, one address
     - ``u_context_mem_lo``, ``u_context_mem_hi``
   * - fine wheel
     - 64 x 256
     - ``fakeram7_64x256``
     - ``u_fine_wheel``
   * - coarse wheel
     - 64 x 256
     - ``fakeram7_64x256``
     - ``u_coarse_wheel``
   * - report queue
     - 64 x 64
     - ``fakeregfile_64x64``, both clocks on ``clk``
     - ``u_report_queue``

The fakeram macros have one port, a synchronous read with data 218 ps after the edge, and 50 ps
of setup and of hold on every input. Their views are typical only, so signoff derates them by
10% and we budget 240 ps for the read. These SRAM figures are estimates from an abstract model.

Pending records and taker contexts are shared by the events. Each gets one read cycle and one write
cycle in every two-cycle slot. A record that an event needs in phase A is read in the cycle before
its slot. A context is named by the record (or, for a resumed order, by the grant), so it is read
one cycle later, in phase A. In both stores the result of one slot is written after the next slot's
read has gone out. Each store therefore holds its pending write (address and data) in a register
and substitutes it for the read data when the addresses match. A running sweep keeps a copy of its
order's context in the match unit, so a fill reads no context. The exact cycles are in the pipeline
description.

The report queue keeps a report as two 64-bit words. Its write port takes one word per cycle, so
one report per slot, which is the event rate. Its read port feeds ``rpt_`` at one report per two
cycles through a two-place output stage. The 64 words hold 32 reports.

The wheels belong to the timer alone and have no slot schedule. Each is single ported, so every
read and every write costs one cycle. An insert is a read-modify-write because the fakeram has
no bit mask. The shortest fine tick is 2^4 ns = 16 ns, or 14.4 cycles, and the fine wheel's
worst case is then:

.. list-table:: Fine wheel accesses per fine tick at TICK_SHIFT = 4
   :header-rows: 1
   :widths: 60 40

   * - work
     - accesses
   * - expiry of the due slot (read and write back)
     - 2
   * - cascade, up to 64 read-modify-writes per coarse period
     - 2 on average
   * - inserts, at most one per two slots in steady state
     - 7.2
   * - total, of 14.4 cycles
     - 11.2

Inserts average at most one per two slots because every fill is later answered by exactly one
response or timeout, and both take a slot. An insert into the slot that the merge register holds
sets its bit there. An insert into another slot reads that slot while the merge register still
holds the old one, and writes the old word back in the next cycle as the read data is captured,
so it takes two cycles, one slot. In a burst of fills at one per slot the inserts therefore keep
up until an expiry (six cycles, or three when the merge register holds its slot) or a cascade step
(five cycles) takes the wheel, and the eight-entry queue absorbs what arrives meanwhile. Once the
queue is full the fill source waits. A long burst whose deadlines all land in different slots
runs at about 68 to 70% of the slot rate at ``TICK_SHIFT`` 4, 86 to 88% at 5 and 100% at the
default of 8 (run faults-01). The sustained rate of one event per two cycles is not affected,
whatever the hold windows.

The coarse wheel sees one read and one clearing write per coarse period (921 cycles at
``TICK_SHIFT`` 4) for the cascade, plus the inserts whose deadline is two or more coarse periods
away. It can take an insert every slot.

Event engine
------------

Normal operation
~~~~~~~~~~~~~~~~

The window engine works in two-cycle slots and handles one event per slot. Phase A looks an entry
up and may delete it. Phase B inserts, adds or takes quantity, or commits. The two phases never
share a cycle, so every slot sees the window exactly as the slot before left it. In particular a
restore sees a quote update made in the cycle before, which is why insert and restore are each
fixed at one cycle. The events are:

.. list-table::
   :header-rows: 1
   :widths: 18 30 30 22

   * - event
     - phase A
     - phase B
     - reports
   * - quote set
     - find and delete the live entry of that LP, side and tier
     - insert at rank with a new arrival number
     - ``QUOTE_REJECT`` below a full window, ``EVICT`` for a pushed-out tail
   * - quote pull
     - find and delete the live entry, else the best restored entry of that LP, side and tier
     - none
     - none
   * - provisional fill
     - find the best entry with lots, meeting the limit, LP not excluded
     - take the lots, allocate a pending id, write the record, insert the deadline
     - none (the fill leaves on ``fill_``)
   * - accept
     - find the entry with the record's price and arrival
     - commit (open_count minus one)
     - ``FILL``, and ``ORDER_END`` when the order ends with lots unfilled
   * - reject or timeout
     - find the entry with the record's price and arrival
     - return the lots to it, or insert a restored entry at that rank
     - ``RETURN_DROPPED``, ``EVICT``, ``ORDER_END``

The event arbiter serves its six sources (quote updates, LP responses, timeouts, running sweeps,
new taker orders and orders waiting for a sweep entry) in turn. It must never leave a slot empty
while an event is waiting and every place its results need is free. That is how the slice
reaches one event every two cycles at any window depth.

A taker order allocates a context and starts a *sweep*, which takes up to four fills, one a slot,
each from the best eligible entry at that moment. Up to four orders can sweep at once. A fill
takes the smaller of the entry's lots and the order's remaining lots. A live entry that a fill
empties stays in place at zero lots, so that a return finds it again, and matching skips it. A
restored entry that a fill empties is deleted.

A reject or timeout returns the lots to the window, adds them to the order's remaining lots and
puts the LP on the order's excluded list. With no sweep running, a new sweep starts for the
remaining lots. With one running, the lots join it and its count of four fills starts again. A
context never has two sweeps. When all four sweep entries are taken, the order waits for one
(flag ``waiting`` in its context, and a 128-bit waiting list in the context unit). The arbiter
then grants a *resume* for it once an entry is free, and the resume's slot starts the sweep from
the context. After the fourth excluded LP no sweep starts, the order stops waiting for one, and
the remaining lots are cancelled.

An order ends when no sweep is running, it does not wait for one and it has no open record, which
can happen at the end of a sweep or when its last record is resolved. If every lot was committed,
the last ``FILL`` carries ``last``. Otherwise an ``ORDER_END`` gives the unfilled lots and carries
``last``. The context is then freed.

An example on the ask side, with an order to buy 100 lots at a limit of 1,000:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - slot
     - event
     - effect
   * - 1
     - fill, LP3 at 998 (40 lots)
     - LP3's live entry goes to 0 lots, remaining 60
   * - 2
     - fill, LP7 at 999 (30)
     - LP7's entry to 0, remaining 30
   * - 3
     - fill, LP9 at 1,000 (30 of 50)
     - LP9 keeps 20, remaining 0, the sweep ends
   * - later
     - LP7 rejects
     - 30 lots back into LP7's entry, LP7 excluded, a new sweep for 30
   * - next
     - fill, LP9 at 1,000 (20)
     - remaining 10, nothing else meets the limit, the sweep ends
   * - later
     - LP3 accepts
     - ``FILL`` 40, and LP3's entry (0 lots, no open record) is deleted
   * - later
     - LP9 accepts both fills
     - ``FILL`` 30, ``FILL`` 20, then ``ORDER_END`` with 10 lots and ``last``

Latency
~~~~~~~

A taker order reaches its first fill in seven cycles when nothing else is waiting: the port
register, decode and context allocation, up to one cycle to align with the next slot, phase A,
phase B with the pending-id allocation, the fill register, and ``fill_valid``. The venue
publishes this latency, so it is a limit and not a target.

Special cases
~~~~~~~~~~~~~

Full window. An insert into a full side either ranks below every entry and is dropped
(``QUOTE_REJECT`` for a set, ``RETURN_DROPPED`` for a restore) or pushes out the worst entry,
which is reported as ``EVICT``. A restore that pushes out a live tail reports the eviction too.

Two reports from one event. Most events make one report or none. An event that makes two (a
fourth reject that also evicts a tail, for example) puts the second into a two-entry buffer ahead
of the queue. The buffer drains in slots that make no report, and an event that would overflow it
waits. The report about the window goes first.

Stale responses. A response is stale unless its pending id is open and its generation and LP both
equal the record's. A stale response changes nothing. It adds one to ``STALE_COUNT`` and makes a
``STALE`` report. A fill gives its id the generation in the id's record plus one, so it always
differs from the one that the id had at its previous use. The record memory keeps the
generations through ``rst_n``, so they count on across a core reset, and an LP's late answer to
a fill made before the reset is stale. After power-up they start from whatever the memory holds.

Exhaustion. With all 256 pending ids open, fills wait until a response or timeout frees one.
Rejects and timeouts are then granted without a free sweep entry, so they free ids even when
every sweep entry holds a sweep that waits for one. An order whose lots come back while all four
entries are taken waits for an entry and then sweeps. With all 128 contexts in use, the taker port
takes two more orders and then holds ``taker_ready`` low. With the report queue full, events that
make reports wait, which in time stops every port behind a stalled ``rpt_ready``.

Pending records and timeouts
----------------------------

Pending ids
~~~~~~~~~~~

A pending id is an address of the record memory. Free ids are found in a 256-bit live mask. A
fill's tag is the id and its 16-bit generation, and the response must bring back both, with the
LP. Due ids wait in a 256-bit due mask. A response that frees an id clears its due bit, and a
timeout is granted only while the bit is still set, so a queued timeout can never hit a reused
id.

Fine ticks and deadlines
~~~~~~~~~~~~~~~~~~~~~~~~

Venue time is counted in fine ticks of 2^k ns, with k = ``TICK_SHIFT`` (4 to 16, default 8, so
256 ns). The tick number is ``vt_time >> TICK_SHIFT``, and deadlines keep its low 12 bits. A
coarse period is 64 fine ticks, so a 12-bit tick t splits into a coarse period c = t / 64 (6 bits)
and a fine slot f = t mod 64 (6 bits).

A fill made during tick T for an LP with hold window W gets the deadline D = T + W + 1. The LP
therefore has at least W whole ticks. For example, at k = 8 and W = 16, a fill at venue time
1,000 ns falls in tick 3 (768 to 1,023 ns). Its deadline tick is 20, which starts at 5,120 ns, so
the LP has 4,120 ns, between 16 ticks (4,096 ns) and 17.

Wheels and the largest hold window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While the slice is in coarse period c, a deadline goes to:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - coarse period of D
     - place
   * - c or c + 1
     - fine wheel, slot f of D
   * - c + 2 to c + 63
     - coarse wheel, slot (c of D) mod 64

A wheel bit means nothing on its own. When slot f of tick t is processed, an id becomes due only
if it is live and its full 12-bit deadline equals t. A bit whose live id is due at the same fine
slot in the next coarse period is written back. Every other bit is cleared, including the stale
bits of ids that were freed and allocated again. During period c the timer reads and clears coarse
slot c + 1 and cascades its ids into the fine wheel, up to 64 read-modify-writes, before the first
tick of c + 1. Only ids that are live and whose deadline lies in period c + 1 are cascaded. No
insert targets that coarse slot meanwhile, since a deadline in c + 1 goes straight into the fine
wheel. Before a wheel slot is read for expiry or cascade, the queued inserts and the merge
register for that slot are written into it.

The latest deadline that the wheels can hold is the last tick of period c + 63, which is
64 (c + 63) + 63 = 64 c + 4095. A fill in the last tick of period c, T = 64 c + 63, can then have
W + 1 = 4095 - 63 = 4032, which gives the largest hold window ``MAX_HOLD`` = 4031 ticks. A
deadline further out would reach period c + 64, whose 6-bit period equals c and which the
12-bit comparison could not tell apart. In time, 4031 ticks are 64.5 us at k = 4, 1.03 ms at
k = 8 and 264 ms at k = 16.

Timeout bound
~~~~~~~~~~~~~

The timer processes tick numbers one after another. It processes tick t once ``vt_time >>
TICK_SHIFT`` has reached t, and after a jump of venue time it catches up through every tick in
between. A cascade must be finished before the first tick of its period is processed, so a
catch-up across a period boundary waits for it.

A timeout is therefore never taken before its deadline tick. It is taken at most one fine tick
after the hold window has run out, counted from the fill, plus the queued work: the wheel accesses
ahead of the expiry, the due ids granted before it, and the other events that the arbiter grants
in between (up to five for each timeout, since it serves its sources in turn). While a pending id
is free, a timeout also waits for a free sweep entry, which a running sweep gives back within
four fills of its start or of the last return that joined it. Changing ``TICK_SHIFT`` while
records are open moves their deadlines in time, so it is set while the slice is idle.

Hazards and bypasses
--------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - hazard
     - how it is closed
   * - slot N+1 reads a record or context before slot N's write to it
     - write forwarding in the pending-record and taker-context stores (the record store
       forwards the writes of both earlier slots into its read register)
   * - an insert lands in a wheel slot after that slot was read
     - queued inserts and the merge register for a slot are written before the slot is read
   * - a queued timeout is granted after a response freed its id and a fill reused it
     - the due mask
   * - two returns for one order start two sweeps
     - one sweep per context, and a return joins the running sweep
   * - a ready or output valid completes a transfer in the first edge of a reset
     - each one is ANDed with the asynchronously asserted reset
   * - an old wheel bit fires a reused id early
     - the full 12-bit deadline per id

The write forwarding in the two stores is the only bypass. The window needs none, because its
phases alternate. The pipeline's Murphi model contains exactly these bypasses.

Clocks, resets and crossings
----------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - clock
     - period
     - drives
   * - ``clk``
     - 1111 ps
     - everything but the APB interface, the SRAMs included
   * - ``pclk``
     - 10 ns
     - the APB interface, asynchronous to ``clk``

In ``shift`` mode both clocks run at 10 ns. The APB registers (hold windows, ``TICK_SHIFT``,
counters) live in the ``clk`` domain. An APB access crosses by a toggle handshake, a request
toggle from ``pclk`` to ``clk`` and an acknowledge toggle back, each through a two-stage
``llme_sync``. The address, data and response stay stable while their toggle crosses, so they
need no synchronizer.

Clock gating
~~~~~~~~~~~~

Most ``clk`` flops keep their value in most cycles, but a flop that reloads itself through an
enable multiplexer still pays for its clock pin on every edge. Register banks with a common
enable therefore sit behind an ``llme_clock_gate``, and so does every SRAM clock pin. The rules
are:

- A group of 8 or more flops that load under one enable gets one gate, with ``scan_en`` as its
  test enable, so every gate is open in ``shift`` mode.
- The gate's enable is exactly the OR of the group's load conditions, and the group loads in the
  same cycle as it would without the gate. An enable is never registered to give the gate more
  time.
- A group that resets has ``rst`` in its enable, so that the reset reaches its flops.
- A group whose enable comes from a long path stays ungated. The usual cases are the arbiter's
  round robin (``grant_now`` and every grant or take derived from it) and a wide compare, such as
  the timer's 60-bit tick compare.
- Port registers of budgeted ports stay ungated and at their pins, and so do groups of under 8
  flops.
- The window's entry-level enables stay in the data path, because the insert path cannot also
  meet a gate's setup. Each side has one gate for all its entries, open in every cycle in which
  an entry can change.

The SRAM gates sit in the wrappers, one in front of each macro clock pin, enabled by the port's
own chip enable (``ce``, or ``write_enable`` and ``read_enable`` on the two ports of the report
queue). We added them because the macros' Liberty views charge 1.345 pJ on every clock edge
whether the macro is enabled or not, which was 20.3 mW of release 1.2's 53.8 mW (run power-01).
These gates take the chip enable as it is, so some of them break the long-path rule. The enable
of the context and pending memories contains the arbiter's read grant, and that of the coarse
wheel the start of a cascade, which follows the tick compare. Each macro gate is placed beside its macro and fed
one tree level early, where the macro clock pin itself was fed before, so its enable is timed
against the same early edge as the chip enable was at the macro.

A gate sits higher in the tree than its flops, so its enable has the period less the gate's
earlier clock arrival, and every enable path is timed as a clock-gating check at every corner.
By the plan the longest is the timer's deadline decode (the registered ``insert_id`` to 256
enables), with about 940 ps available at SS. That check, and those of the macro gates, are read
at placement and again after clock-tree synthesis, because only then does the gate's earlier
arrival appear.

The table lists the ``clk`` register groups of every unit, the reset synchronizers aside. Flop counts are those of the RTL at
``WINDOW_DEPTH`` 24 (synthesis drops a few constant bits), and load terms are written as in the
RTL, with ``rst`` where the group resets.

.. list-table::
   :header-rows: 1
   :widths: 13 25 9 28 25

   * - unit
     - group (signals)
     - flops
     - load terms
     - gate, or why none
   * - ``u_taker_ingress``, ``u_quote_ingress``, ``u_response_ingress``
     - port registers (``port_valid``, ``port_data``, ``port_ready``)
     - 130, 130, 66
     - every cycle
     - none, port registers of budgeted ports
   * -
     - skid buffer (``entry[0]``, ``entry[1]``)
     - 2 x 82, 2 x 60, 2 x 31
     - ``pop | ~entry_valid[i]`` for entry i, with ``pop = out_valid & out_ready``
     - none, ``out_ready`` is the arbiter's take, from the round robin
   * -
     - ``entry_valid``, ``ready_reg``
     - 3 each
     - every cycle
     - none, under 8 flops
   * - ``u_arbiter``
     - grant (``grant_side``, ``grant_lp``, ``grant_tier``, ``grant_price``, ``grant_qty``,
       ``grant_generation``, ``grant_order_id``, ``grant_id``, ``grant_sweep``,
       ``grant_context``)
     - 122
     - ``grant_now``
     - none, ``grant_now`` is the round robin itself
   * -
     - ``grant_kind``, ``last_class``, ``last_sweep``, ``grant_valid``, ``phase_b``
     - 11
     - ``rst`` and terms of ``grant_now``, or every cycle
     - none, under 8 flops each
   * - ``u_match``
     - phase A slot (``slot_a_kind``, ``slot_a_live``, ``slot_a_side``, ``slot_a_lp``,
       ``slot_a_tier``, ``slot_a_price``, ``slot_a_qty``, ``slot_a_id``, ``slot_a_generation``,
       ``slot_a_order_id``, ``slot_a_sweep``, ``slot_a_context``)
     - 127
     - ``phase_b``
     - ``u_slot_a_gate``
   * -
     - window operands (``win_a_lp``, ``win_a_tier``, ``win_a_limit``, ``win_a_exclude_valid``,
       ``win_a_exclude_lp``, ``win_a_delete``, ``win_a_op``)
     - 64
     - ``phase_b``
     - ``u_window_a_gate``
   * -
     - ``arrival_counter``
     - 48
     - ``rst | arrival_step``, with ``arrival_step = ~phase_b & slot_a_valid & (slot_a_kind ==
       EVENT_QUOTE_SET)``
     - ``u_arrival_gate``
   * -
     - phase B slot (``slot_b_kind``, ``slot_b_stale``, ``slot_b_side``, ``slot_b_lp``,
       ``slot_b_tier``, ``slot_b_price``, ``slot_b_qty``, ``slot_b_id``, ``slot_b_generation``,
       ``slot_b_order_id``, ``slot_b_sweep``, ``slot_b_context``, ``slot_b_record_*`` (4),
       ``slot_b_entry``)
     - 298
     - ``~phase_b``
     - ``u_slot_b_gate``
   * -
     - report staging (``slot_r_restore``, ``slot_r_side``, ``slot_r_main``, ``slot_r_end``,
       ``slot_r_dropped``)
     - 386
     - ``phase_b``
     - ``u_report_stage_gate``
   * -
     - sweep table, per entry e (``sweep_context``, ``sweep_order``, ``sweep_limit``,
       ``sweep_side``, ``sweep_remaining``, ``sweep_fills``, ``sweep_open``,
       ``sweep_exclude_valid``, ``sweep_exclude_lp``)
     - 4 x 128
     - every field on ``intake & (grant_sweep_next == e)`` and ``starts_sweep &
       (sweep_free_index == e)`` (a return or resume that starts a sweep). Some also on
       ``fill_take & (slot_b_sweep == e)``, on ``return_joins_sweep & (context_sweep == e)`` (a
       reject or timeout merged into the running sweep), or on ``(do_accept | do_return) &
       context_sweeping & (context_sweep == e)``.
     - none, ``intake`` is the arbiter's grant, from the round robin
   * -
     - fill buffer (``fill_entry[0]`` to ``fill_entry[2]``)
     - 3 x 128
     - ``fill_take & (fill_held - fill_pop == p)`` for place p, and ``fill_pop`` for places 0
       and 1
     - none, ``fill_entry[0]`` is the port register of ``fill_data``, and ``fill_pop`` contains
       the ``fill_ready`` pin
   * -
     - flags, counts and counter pulses (``sweep_used``, ``slot_a_valid``, ``slot_b_valid``,
       ``slot_r_insert``, ``bid_a_valid``, ``fill_held``, ``count_*`` and the like)
     - 21
     - ``rst`` with their own terms, or every cycle
     - none, under 8 flops each
   * - ``u_window_bid``, ``u_window_ask``
     - entries and the evicted copy (``g_place[i].u_entry``, ``r_evicted_entry``)
     - 25 x 115 a side
     - ``rst | (a_valid & a_delete) | b_valid``, with the entry-level enables in the data path
     - ``u_clock_gate``, 1 a side (before release 1.3)
   * -
     - results (``second_onehot``, ``r_hit``, ``r_hit_onehot``, ``r_hit_entry``, ``r_dropped``,
       ``r_evicted``)
     - 166 a side
     - every cycle
     - none, loads every cycle
   * - ``u_pending``
     - registered record (``read_record``)
     - 128
     - ``phase_b``
     - ``u_read_gate``
   * -
     - held write (``held_id``, ``held_record``)
     - 136
     - ``write_valid``
     - ``u_held_gate`` (before release 1.3)
   * -
     - id masks (``live``, ``claimed``)
     - 2 x 256
     - one set of terms per bit, for example bit i of ``live`` on ``rst | (open_valid & (open_id
       == i)) | (close_valid & (close_id == i))``
     - none, every bit has its own enable
   * -
     - ``read_id_q``
     - 8
     - ``read_valid``
     - none, ``read_valid`` is the arbiter's read grant
   * -
     - ``free_valid``, ``free_id``, ``held_valid``
     - 10
     - every cycle, ``rst | phase_b``
     - none, loads every cycle or under 8 flops
   * -
     - record memories (``u_pending_mem_lo``, ``u_pending_mem_hi``)
     - macros
     - ``ce = read_valid | memory_write``
     - ``u_clock_gate`` in each wrapper, 2
   * - ``u_context``
     - registered context (``read_context``)
     - 128
     - ``~phase_b``
     - ``u_read_gate``
   * -
     - held write (``held_id``, ``held_context``)
     - 135
     - ``write_valid``
     - ``u_held_gate`` (before release 1.3)
   * -
     - free mask (``in_use``), waiting list (``waiting``)
     - 2 x 128
     - one set of terms per bit
     - none, every bit has its own enable
   * -
     - ``free_valid``, ``free_id``, ``waiting_valid``, ``waiting_id``, ``held_valid``,
       ``read_id_q``
     - 24
     - every cycle, ``rst | phase_b``, ``read_valid``
     - none, loads every cycle or under 8 flops
   * -
     - context memories (``u_context_mem_lo``, ``u_context_mem_hi``)
     - macros
     - ``ce = read_valid | memory_write``
     - ``u_clock_gate`` in each wrapper, 2
   * - ``u_timer``
     - deadlines (``g_deadline[id]``)
     - 256 x 12
     - ``insert_valid & (insert_id == id)``
     - ``g_deadline[id].u_deadline_gate``, 256
   * -
     - insert queue (``queue_id``, ``queue_deadline``, per entry)
     - 8 x 20
     - ``insert_valid & (queue_tail == entry)``
     - ``g_queue_entry[entry].u_entry_gate``, 8
   * -
     - ``merge_word``
     - 256
     - ``state`` is ``ST_CAPTURE``, ``ST_ACT`` or ``ST_KEEP``
     - ``u_merge_gate`` (before release 1.3)
   * -
     - ``cascade_word``
     - 256
     - ``(state == ST_CASCADE_CAPTURE) | (cascade_begin & merge_holds_cascade)``
     - ``u_cascade_gate`` (before release 1.3)
   * -
     - ``sample_time``
     - 64
     - ``rst | vt_valid``
     - none, port register of ``vt_time``, and ``vt_valid`` is a pin
   * -
     - ``tick_target``, ``tick_next``
     - 2 x 60
     - ``rst | ~target_hold``, ``rst | do_resync | expire_skip | (state == ST_KEEP)``
     - none, the enables follow the 61-bit tick subtraction and the 60-bit tick compare
   * -
     - ``job``, ``job_coarse``, ``job_slot``, ``due_start``
     - 17
     - ``rst | idle_start``, ``rst | timeout_take``
     - none, ``idle_start`` follows the tick compare and the OR of 256 deadline compares, and
       ``timeout_take`` is the arbiter's round robin
   * -
     - ``tick_sampled``, ``due``, ``timeout_valid``, ``timeout_id``
     - 325
     - every cycle
     - none, loads every cycle
   * -
     - occupancy (``fine_occupied``, ``coarse_occupied``)
     - 2 x 64
     - one set of terms per bit
     - none, every bit has its own enable
   * -
     - sequencer, queue pointers, merge slot and venue time flags
     - 49
     - ``rst`` with their own terms, or every cycle
     - none, under 8 flops each
   * -
     - wheels (``u_fine_wheel``, ``u_coarse_wheel``)
     - macros
     - ``ce = fine_enable``, ``coarse_enable`` (state decode, ``cascade_begin`` for the coarse
       wheel)
     - ``u_clock_gate`` in each wrapper, 2
   * - ``u_report``
     - buffer (``buffered[0]``, ``buffered[1]``)
     - 256
     - ``pushing``, which is ``~phase_b``
     - ``u_buffer_gate`` (before release 1.3)
   * -
     - ``writer_report``
     - 128
     - ``take = pushing & (waiting_count != 0) & (queue_count < REPORT_QUEUE)``
     - no gate of its own. It stays on ``u_buffer_gate`` and ``take`` selects in the data path,
       because ``take`` follows the window's phase B rank compare and would make every report a
       cycle late if registered.
   * -
     - ``read_low``
     - 64
     - ``read_second``
     - ``u_read_low_gate``
   * -
     - output places (``out_report[0]``, ``out_report[1]``)
     - 2 x 128
     - ``read_complete & (out_count - out_pop == p)`` for place p, and ``out_pop`` for place 0
     - none, ``out_report[0]`` is the port register of ``rpt_data``, and ``out_pop`` contains
       the ``rpt_ready`` pin
   * -
     - counts, slots and room (``buffered_count``, ``writer_busy``, ``write_slot``,
       ``read_slot``, ``queue_count``, ``queue_readable``, ``read_second``, ``read_complete``,
       ``out_count``, ``out_valid``, ``report_level``, ``report_free``)
     - 38
     - ``rst`` with their own terms, or every cycle
     - none, under 8 flops each or loads every cycle
   * -
     - report queue (``u_report_queue``, two ports)
     - macro
     - ``write_enable = writer_busy``, ``read_enable = read_start | read_second``
     - ``u_write_gate`` and ``u_read_gate`` in the wrapper, 2
   * - ``u_apb_regs``
     - hold windows (``g_hold[lp]``)
     - 64 x 12
     - ``rst | (write_hold & (request_addr[7:2] == lp))``
     - ``g_hold[lp].u_hold_gate``, 64
   * -
     - response (``response_data``, ``response_error``)
     - 33
     - ``~parked & pending``
     - ``u_response_gate``
   * -
     - event counters (``stale_count``, ``quote_reject_count``, ``error_count``,
       ``timeout_count``, ``fill_count``)
     - 5 x 32
     - every cycle, each adding its ``count_*`` input
     - none, loads every cycle
   * -
     - ``tick_shift_reg``, ``acknowledge_toggle``, ``park_hold`` and the two synchronizers
     - 11
     - ``rst | write_config``, or every cycle
     - none, under 8 flops each

The ``hold`` gate enables decode the held APB request, which is a ``pclk`` register that stays
stable while its toggle crosses. They are covered by the same one-period maximum delay as every
other ``pclk`` to ``clk`` path. The ``pclk`` registers of the APB interface have no gate.

The block has 352 gates, 345 of them new in release 1.3:

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - unit
     - gates
     - of which
   * - ``u_timer``
     - 268
     - 256 deadlines, 8 queue entries, merge and cascade words, 2 wheels
   * - ``u_apb_regs``
     - 65
     - 64 hold windows, the response
   * - ``u_match``
     - 5
     - phase A slot, window operands, arrival counter, phase B slot, report staging
   * - ``u_pending``
     - 4
     - registered record, held write, 2 memories
   * - ``u_context``
     - 4
     - registered context, held write, 2 memories
   * - ``u_report``
     - 4
     - buffer, ``read_low``, the report queue's two ports
   * - ``u_window_bid``, ``u_window_ask``
     - 1 each
     - entries
   * - total
     - 352
     - 8 of them in front of SRAM clock pins

The measured figures (gate count and gated share of the netlists, clock-gating slack, insertion
delay of gated and ungated sinks, and power) are in the run records.

Resets
~~~~~~

Both resets are asserted asynchronously and released through ``llme_reset_sync``, whose two flops
are clocked by their own domain. The core flops reset synchronously from the synchronizer output
(``rst``, active high), because the ASAP7 scan flops have no asynchronous reset. Every input ready
and output valid is ANDed with the asynchronously asserted synchronizer output, so no transfer can
complete while the logic behind the port is in reset, not even at the first edge after ``rst_n``
falls.

.. list-table::
   :header-rows: 1
   :widths: 12 55 33

   * - reset
     - clears
     - the other domain
   * - ``rst_n``
     - window, contexts (free mask and waiting list), pending ids (live and due masks), timer,
       report path, port registers, APB registers and counters in ``clk``
     - keeps working, and its APB accesses end with ``apb_pslverr``
   * - ``presetn``
     - the APB interface in ``pclk``
     - the core keeps working and keeps its registers

The memories are not cleared, because every entry in them is reached only through a flop mask.
The generations in the record memory are kept on purpose, so that an id's tags after a core reset
differ from its last 65,535 before it. The wheels are the exception. After ``rst_n`` is released
the timer writes zeros to all 64 slots of both wheels, one slot of each per cycle, and the
readies stay low until it is done. With the two cycles of the synchronizer that is about 70
cycles, inside the 100 that the interface allows.

The APB crossing survives either reset alone. The core side's acknowledge follows the request
toggle at all times, and the core performs an access only when it is neither in reset nor
parked. In reset it answers every request with an error. ``presetn`` first parks the core side
(through a synchronizer), and the ``pclk`` side clears its request toggle as soon as it has seen
the park come back, which ends its settling. The core holds its park (``park_hold``) until both
toggles read 0 on its own side, because the cleared request can arrive a cycle after the
settling ends. Nothing compares two unknown toggles, so every flop of the crossing is known
after both resets in a four-state simulation of the netlist. The ``pclk`` side takes no
new access until then. Neither reset can leave a request standing that the other side would
replay or invent.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``pclk`` cycles for ``presetn``.
They come from the longest chain of edges that each reset must clear while it is asserted:

.. list-table::
   :header-rows: 1
   :widths: 64 18 18

   * - step
     - ``rst_n`` (clk)
     - ``presetn`` (pclk)
   * - the reset may fall just before an edge, so the first edge is not counted
     - 1
     - 1
   * - flops reset by the synchronous reset, the settling flag of the ``pclk`` side included
     - 1
     - 1
   * - flops behind a clock gate, counted as if the gate took the reset one edge later
     - 1
     -
   * - longest chain
     - 3
     - 2

The handshake toggles are not reset at all. They settle by following each other, and the
settling after ``presetn`` runs after its release, so neither adds to the length. For ``rst_n``
the 8 cycles leave room for up to two register stages in the distribution of ``rst`` to its
15,000 flops, should placement need them, and three cycles spare. For ``presetn`` the 4 cycles
leave two spare. The ``pclk`` side has neither clock gates nor a register stage in its reset.

The RTL's assertions are off while ``rst`` is high. The report unit's check on its buffer bound
(``buffer_bound``) also waits for the first clock edge in reset, because until then the counts
hold their start values, and from all ones these already break the bound (run reset-01).

Scan
----

We use full scan. Every flop except the synchronizers' is swapped for an SDFH scan flop after the
floorplan, and the chains are stitched by location after a first global placement.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - chains
     - contents
   * - 0 to 14
     - the ``clk`` flops, balanced to within one flop (about 1,000 each)
   * - 15
     - the ``pclk`` flops of the APB interface

Reset and crossing synchronizers are not scanned, and no chain ends on a synchronizer's first
stage. In ``shift`` mode ``scan_en`` and ``test_mode`` are 1. ``test_mode`` bypasses every reset
synchronizer, so the tester controls the resets directly, and ``scan_en`` opens every clock
gate. ASAP7's SDFH flops have only a QN output, so a chain may invert between flops, and the
stitching records where. At 100 MHz a chain of 1,000 flops shifts in 10 us.

The bypass is ``rst_n_out = test_mode ? rst_n_in : second_stage``, and ``llme_reset_sync``
builds it from two kit cells, as the clock gate wrapper builds its gate. The kit has no 2:1
multiplexer, and in release 1.3 synthesis made the bypass of the core reset one AOI222 with the
consensus term of ``rst_n`` and the second stage, a path from the pin past the synchronizer. Now
an ``INVx1`` inverts ``test_mode``, and an ``AO22x1`` takes ``test_mode`` and ``rst_n_in`` on A1
and A2 and the inverted ``test_mode`` and ``second_stage`` on B1 and B2. Both cells are LVT and
kept by the late update. Synthesis, every layout stage and the late ECO keep them as built
(dont_touch). With ``test_mode`` at 0 the A term is off, so in functional mode ``rst_n`` and
``presetn`` reach only the clears of their synchronizers' flops (``u_core_reset`` and
``u_port_reset_sync`` for ``rst_n``, ``u_apb_reset`` for ``presetn``). The sign-off's crossing
list names exactly those flops as the endpoints of each pin.

Timing budgets
--------------

Every figure here is at the slow corner (SS, 0.63 V, 100 C), with extracted parasitics and 5%
derates early and late on cells and nets. Hold is also checked at FF with 8 ps uncertainty.

A register-to-register path in ``clk`` has 1111 ps, less 33 ps of setup uncertainty and about
30 ps of skew, so 1048 ps. With the 5% late derate that leaves 998 ps of delay before derating for
clock-to-Q, logic, wire and setup. Long paths are cut in the RTL until placed timing, with scan,
clock gates and derates in, is within 5% of the period. The critical path is the phase B insert.
The key register fans out to every entry's price-and-arrival comparator (72 bits), and each
entry's shift select comes from its own and its neighbour's comparison, with no priority encoder
across the window. Its wires make it the path that the late kit update hits first, so the base
layout closes with about 30 ps of setup margin at SS.

Port budgets count from the mean clock arrival at the port registers, and those registers must
sit within 30 ps of that mean. The block's share of a cycle is the period less the outside
delay and the uncertainty, then less that skew, then divided by 1.05 for the derate.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 20 22

   * - port
     - outside delay
     - inside the block
     - after 30 ps skew
     - before derating
   * - ``taker_``
     - 722 ps
     - 356 ps
     - 326 ps
     - 310 ps
   * - ``quote_``, ``lpr_``
     - 500 ps
     - 578 ps
     - 548 ps
     - 522 ps
   * - ``fill_``
     - 555 ps
     - 523 ps
     - 493 ps
     - 470 ps
   * - ``rpt_``
     - 444 ps
     - 634 ps
     - 604 ps
     - 575 ps
   * - ``vt_``
     - 389 ps
     - 689 ps
     - 659 ps
     - 628 ps
   * - ``apb_`` (``pclk``)
     - 4 ns
     - 5,967 ps
     - 5,937 ps
     - 5,654 ps

The taker port is the tight one, because the sequencer sits across the die with no register to
spare. Its valid and data go straight into flops with no enable, placed within a few microns of
the pins, so the 310 ps hold only an input buffer, a short wire and the flop's setup. Its ready
comes from a flop through the reset AND gate and an output buffer. Every other input ready and
output valid or data is also driven from a flop, through the same AND gate where there is one.
Inputs are driven by ``BUFx2_ASAP7_75t_R`` and outputs load 2 fF.

An SRAM read arrives 240 ps after the edge (the derated estimate), which leaves
(1048 - 240) / 1.05 = 770 ps for the logic after it, the forwarding multiplexer included. An
SRAM input needs 50 ps of setup, which leaves (1048 - 50) / 1.05 = 950 ps. That has to cover
about five hold buffers, which are 25 to 35 ps each at SS. Most SRAM inputs come straight from a
flop. The record and context addresses come through a short selection instead (the grant's
id, and the record's context id on its way into its register), because that is what lets the
record be read a cycle early and registered before the window compares it; both had over 160 ps
to spare after placement. The SRAM clock pins are not put on a separate macro tree. Each pin's
gate is hung on the flop tree one level above the leaf buffer nearest to it, so the macros are
clocked a little ahead of the flops that talk to them, which spares hold buffers on their inputs.

SLVT cells may make up at most 35% of the cells, and LVT is unrestricted.

Floorplan
---------

Outline
~~~~~~~

The core is a rectangle 3 wide by 2 tall, inside a 2.16 um margin for the pins, and starts at 52%
utilization, counted as standard-cell plus macro area over core area. The scan swap comes after
the floorplan, so the standard-cell area is taken as if it had already happened:

.. code-block:: text

   A_std  = A_synth + N_ff x (0.3645 - A_ff) + N_q x 0.0583
   A_core = (A_std + A_macro) / 0.52
   width  = sqrt(1.5 x A_core),  height = width / 1.5

Here N_ff is the number of flops, A_ff the area of the flop that synthesis used (0.2916 um^2 for
``DFFHQNx1``), 0.3645 um^2 the area of ``SDFHx1``, and N_q the number of flops that use a Q
output. Those need an inverter (``INVx2``, 0.0583 um^2) behind the QN-only scan flop. Synthesis is
kept off the Q-output flop (``DFFHQx4``), so N_q is normally 0. The macro area is fixed by the LEF
sizes:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - macros
     - size (um)
     - area (um^2)
   * - 2 x ``fakeram_256x64``
     - 16.72 x 42.0
     - 1,404.5
   * - 2 x ``fakeram7_128x64``
     - 16.72 x 21.6
     - 722.3
   * - 2 x ``fakeram7_64x256``
     - 33.25 x 46.8
     - 3,112.2
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 234.1
   * - total
     -
     - 5,473.1

The first estimate took about 10,000 flops and 8,200 um^2 of standard cells after the swap, so
A_core = (8,200 + 5,473) / 0.52 = 26,300 um^2, about 199 by 133 um. Counting the flops from the
record formats instead gives about 15,000:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - flops
     - count
   * - window entries, 2 x 32 x 115
     - 7,360
   * - deadline ticks, 256 x 12
     - 3,072
   * - live, due and context free masks
     - 640
   * - ingress and egress registers, skid buffers, report buffer
     - 1,480
   * - APB registers and crossing
     - 1,010
   * - timer queue and merge register, forwarding registers, engine state
     - about 1,300
   * - total
     - about 15,000

At 0.3645 um^2 each that is 5,470 um^2 of scan flops. If the remaining 33,000 of the 48,000
cells average 0.09 um^2, the standard cells come to about 8,450 um^2 and the core to 26,800 um^2,
about 200 by 134 um, within 2% of the first estimate. Both figures are estimates. The outline is
set again from the first synthesis at the chosen ``WINDOW_DEPTH`` and frozen at RTL freeze.

The first synthesis at depth 24 gave about 88,000 cells and 16,000 flops, close to twice the
estimate, so the floorplan stage sizes the core from the netlist itself. At RTL freeze (commit
c6a16d6) that gave a die of 228.69 by 153.90 um (35,195 um^2), which the limits now cap.

The base is built on the installed kit as it ships, so synthesis may use every cell of the kit
but RVT logic, flops without a scan twin and latches (run synth-02). On that netlist the rule
gives 11,898 um^2 of cells counted at their scan areas plus 5,473 um^2 of macros, 552 rows of
4,140 sites at 52.1%: a core of 223.56 by 149.04 um (33,319 um^2) and a die of 227.88 by 153.36 um
(34,948 um^2). The floorplan stage held that outline through release 1.2 (``core_rows_sites`` in
``flow/settings.tcl``). After placement, the tree and repair the design area was 18,591 um^2, 56%
of the core (run route-06).

Release 1.3's clock gates took out most enable multiplexers, and the rule was applied again to
the gated netlist (run synth-03): 11,499 um^2 of cells at their scan areas plus the same macros
give 546 rows of 4,095 sites at 52.1%, a core of 221.13 by 147.42 um and a die of 225.45 by
151.74 um (34,210 um^2). The floorplan stage holds this outline now. The south macro row with its
channels still ends 57 um short of the east edge. The routed design area is 18,578 um^2
(run route-07).

Macros and channels
~~~~~~~~~~~~~~~~~~~

The placement follows the data flow. The sorted window is the largest logic and sits in the
middle of the core above the macro row, with the ask side west of the bid side. The match unit
sits between the window and the north edge, where the LP ports are. The two wheels and the two
pending-record macros form a row along the south edge, with the timer and pending logic in their
channels and just north of them.

Every fakeram has all its pins on one vertical edge, on M4, which is the west edge when
unmirrored, and its LEF blocks M1 to M4 over the whole macro. Each macro's pin edge faces a
channel of its own. A macro whose pins would face the core boundary or a neighbour's channel is
mirrored (MY). Only the two pending-record macros, which share an address, face one channel.
Macro corners sit on a 2.16 um grid, a multiple of the row height, the site and the M4 track,
so the macro pins land on M4 tracks. Each macro has a 1.08 um halo.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - macro
     - orientation
     - place
   * - ``u_fine_wheel``
     - MY
     - south edge, against the west edge
   * - ``u_coarse_wheel``
     - MY
     - south edge, east of the fine wheel's channel
   * - ``u_pending_mem_lo``
     - MY
     - south edge, east of the coarse wheel's channel
   * - ``u_pending_mem_hi``
     - R0
     - south edge, across the shared channel from ``u_pending_mem_lo``
   * - ``u_context_mem_hi``, ``u_context_mem_lo``
     - MY
     - stacked in that order down from the north-west corner, against the west edge
   * - ``u_report_queue``
     - R0
     - against the east edge, its lower edge a quarter of the core height up

Each channel is sized from its pins and the hold buffers in front of them. Nets from the pins
leave on M4 and turn north on M3, M5 and M7, which together give 64 vertical tracks per micron.
We count on 40% of them once the cells, the power straps and the router's derating have taken
their share, so about 25.7 a micron. Each input needs about five hold buffers, because the
SRAMs want 50 ps of hold and a nearby flop gives much less at FF. We count the buffers at the
area of ``BUFx2`` (0.0729 um^2) and place them at 50% density along the height of the macro. A
channel is never narrower than 14.04 um, because a shorter row piece beside a macro would get no
tap, and it is rounded up to ten sites (0.54 um). So the width is

.. code-block:: text

   w = max(N_signal / 25.7 + N_input x 5 x 0.0729 / (0.5 x h_macro), 14.04)

where every signal pin counts, the clocks and the report queue's write mask included.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - channel
     - signal pins
     - inputs
     - hold buffers
     - formula (um)
     - width (um)
   * - fine wheel
     - 521
     - 265
     - 1,325
     - 24.40
     - 24.84
   * - coarse wheel
     - 521
     - 265
     - 1,325
     - 24.40
     - 24.84
   * - pending pair (shared)
     - 278
     - 150
     - 750
     - 13.42
     - 14.04
   * - each context macro
     - 138
     - 75
     - 375
     - 7.90
     - 14.04
   * - report queue
     - 208
     - 144
     - 720
     - 11.84
     - 14.04

The context macros stack along one channel, but each faces its own part of it and their nets
leave east toward the match unit, so the channel needs the width of one. The 64 write-mask
inputs of the report queue are tied high and need no hold buffers, so its count is generous.
The south row is then 33.25 + 24.84 + 33.25 + 24.84 + 16.72 + 14.04 + 16.72 plus a halo, about
165 um, which leaves about 34 um of the south edge east of it at the first estimate's width.
About 4,500 hold buffers are expected in front of the macros.

Pins
~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - ports
     - edge
     - place
   * - ``taker_`` (130 pins)
     - west
     - the middle fifth, between the fine wheel and the context macros
   * - ``quote_`` (130)
     - north
     - west third, east of the context macros' channel
   * - ``lpr_`` (66)
     - north
     - middle third
   * - ``fill_`` (130)
     - north
     - east third
   * - ``rpt_`` (130)
     - east
     - beside the report queue
   * - ``apb_``, ``vt_``, scan, clocks, resets (184)
     - south
     - east of the macro row, under 0.2 um apart

No pin stands on an edge segment that a macro touches or in a macro's channel, and none within
2.16 um of a corner. Signal pins use M4 on the west and east edges and M5 on the north and south
edges.

Taps and rows
~~~~~~~~~~~~~

Every cell must lie within 30 um of a tap along both of its wells. Taps stand every 25 um along
each row, with one at each end of a row piece that a macro halo cuts, and the 14.04 um channel
minimum keeps every row piece long enough for one.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - layer
     - direction
     - use
   * - M1, M2
     - horizontal
     - rails on every row boundary, 0.018 um, VDD and VSS alternating every 0.27 um
   * - M5
     - vertical
     - straps 0.12 um wide, a VDD and VSS pair every 5.4 um. Over each SRAM the pair comes every
       1.08 um and meets the macro's M4 supply bars.
   * - M6
     - horizontal
     - straps 0.288 um wide, a pair every 5.4 um
   * - M7
     - vertical
     - straps 0.544 um wide, a pair every 5.4 um, which carry the via stacks from M6 to M8
   * - M8
     - horizontal
     - power only, straps 1.6 um wide, a pair every 10.8 um
   * - M9
     - vertical
     - power only, straps 1.6 um wide, a pair every 10.8 um, which are the block's supply pins

M7 also carries signals, and its straps take about a quarter of its tracks. The via arrays from
M6 to M7 and from M8 to M9 use a wider cut pitch than the stock arrays, which break the cut
spacing rules.

Static IR drop is judged at SS on the workload's power, with 2 mW added to each of the seven
SRAMs, and must stay within 2% of 0.63 V, which is 12.6 mV on each rail. The supplies enter over
the M9 pins along their whole length. The SRAMs set the grid, because each one draws its current
through a small patch of it. The report queue is the worst case. It is the smallest macro
(8.36 by 28 um) and the busiest, and on the workload it draws 7.0 mW (its own 5.0 mW plus the
2 mW), which is 11.1 mA on each rail (run route-05). The other six draw about 4.6 mW over 700 to
1,560 um^2, a third of its density or less.

We size the grid from that current. The resistances are the kit's: 0.487 ohm a square on M4,
0.463 on M5, 0.38 on M6 and 0.401 on M7 to M9, and 11.8 ohm a cut for V4 and V5, 8.2 for V6 and
V7 and 6.3 for V8. The macro's supply pins are 18 M4 bars per rail, 0.096 um wide (5.1 ohm/um),
and the analysis takes the macro's current at the middle of each bar, 0.62 mA a bar. Each level
is lumped as parallel paths of average length:

.. list-table::
   :header-rows: 1
   :widths: 52 28 20

   * - level of the path
     - paths and current
     - drop per rail
   * - M4 bar to the nearest M5 straps, 0.3 um of bar and two V4 cuts
     - 36, 0.31 mA each
     - 2.3 mV
   * - M5 straps (3.9 ohm/um) up to the M6 straps, 1.35 um and two V5 cuts
     - 40, 0.28 mA
     - 2.4 mV
   * - M6 straps (1.3 ohm/um) to the M7 straps, and a V6 array of 18 cuts
     - 10, 1.1 mA
     - 1.5 mV
   * - M7 straps (0.74 ohm/um) to the M8 straps, and a V7 array
     - 6, 1.8 mA
     - 1.9 mV
   * - M8 straps (0.25 ohm/um) to the nearest M9 pin
     - 3, 3.7 mA
     - 1.3 mV
   * - total
     -
     - 9.4 mV, 1.5%

The first two rows are the macro's own pins and the macro strap pitch that reaches them, about
4.7 mV. The upper grid takes the rest. The first grid had one M7 strap and one M8 strap per rail
over the report queue, which put the whole 11 mA through one V6 array and one M7 strap, and the
sign-off read 13.3 and 14.5 mV there (run route-05). With the M7 pitch halved and the M8 and M9
pitch halved, the lumped estimate is 9.4 mV. An analysis of the grid stage with the seven macros
alone gave 7.2 mV on VDD and 6.5 mV on VSS, the lumping being on the safe side, and the
standard cells add under 0.5 mV (their rails run to an M5 strap at most 2.7 um away).

We share the 12.6 mV as follows: up to 5 mV for the macro's own pins and the M5 macro straps,
up to 5 mV for M6 to M9, and the rest, about 2.6 mV, as margin for the standard cells and the
difference between the lumped figures and the sign-off's solution. The sign-off figure is in
run route-06. This is the block's own share. At chip level the top grid's drop adds to it.

Spare cells
-----------

From release 1.4 the block carries spare cells spread over its standard-cell area, so that a
small change of function can be made later on the metal and via layers alone. They are sized
for a fix of up to about 30 gates and 4 flops in one unit. Spares are layout cells like the clock
tree and the hold buffers, so the outline still comes from the synthesized netlist by the
floorplan rule. How a fix is made with them is in the integration notes (Integration notes for
llme_slice, section Spare cells and metal-only fixes).

Mix
~~~

A cluster holds 23 cells, named ``spare_CC_NN`` (cluster, then cell). Every one is of the R
flavour at x1 drive or more and off the late update's ban list, so the late ECO never has to
replace a spare.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - cells
     - per cluster
   * - ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``
     - 2 each
   * - ``AND2x2``, ``OR2x2``, ``XOR2x1``, ``XNOR2x1``
     - 1 each
   * - ``AOI22x1``, ``OAI22x1``
     - 2 each
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1`` (a 2:1 select with an inverter)
     - 1 each
   * - ``SDFHx1``, the design's scan flop
     - 2
   * - ``TIEHIx1``, ``TIELOx1``
     - 1 each

The cells are packed in rows of at most 2.2 um around the cluster's centre, about six rows, and
take 2.9 um^2.

Spread
~~~~~~

One cluster holds about half of the largest fix. Every standard cell must therefore lie within
25 um of one full cluster (every cell of the mix present) and within 40 um of a second. Distances
run from the cell's centre to the cluster's centre, the mean of its cells' centres. The spare
report (``make spare-report``) checks the rule on the placed layout in CI and on the routed one
in ``make signoff``. The placement stage plans the clusters on the globally placed layout by
querying its cells, and they come from four sources.

- Grid. The 221.13 by 147.42 um core is cut into 7 by 5 cells of 31.59 by 29.48 um, with a
  cluster at each centre. No point of a grid cell is more than sqrt(15.80^2 + 14.74^2) = 21.6 um
  from its centre, which leaves about 3 um of the 25 for legalisation. A 6 by 4 grid would give
  26.1 um. A point on a macro is dropped (6 of the 35), and one in a keep-out moves to the
  nearest clear place.
- Channels. Each of the three channels of the south macro row (fine wheel, coarse wheel, pending
  pair) gets two clusters, at a quarter and three quarters of the height of its lower macro,
  centred in the part that the pin-access bands leave free. They serve the timer and pending
  logic and the hold buffers there, which the grid cannot reach past the macros. If that part is
  narrower than a cluster the plan stops, and the channel must be widened by a cluster's width.
- Density. Each unit gets a set number of clusters where its own cells meet the most logic.
  Logic cells are counted in 8 um bins, a bin scores by the unit's cells times all logic cells
  there, and a cluster goes to the mean of the unit's cells in the best bin that lies at least
  12 um from every other cluster. The flops of the two ``u_apb_regs`` clusters are on ``pclk``.
- Fill. While any standard cell is more than 23 um from its nearest cluster or 37 um from its
  second, a cluster is added at the worst one. The 2 to 3 um in hand are for legalisation.

No cluster overlaps a macro or its halo, a macro's pin-access band (its signal pins at 25.7
tracks per micron, as in the channel widths) or a strip 10 um deep and 6 um wide in front of an
I/O pin, and every cluster keeps 1 um from the core edge. The plan of this revision has 29 grid,
6 channel, 20 density and 4 fill clusters, 59 in all, with 1,357 cells and 118 flops.

Ties, scan and fixing
~~~~~~~~~~~~~~~~~~~~~

Each cluster's ``TIEHIx1`` and ``TIELOx1`` drive nets of its own (``spare_CC_tie_hi`` and
``spare_CC_tie_lo``). Every input of a spare gate is on one of them, high and low in turn from
gate to gate, and the gates' outputs are left open. A fix then only cuts and adds metal, and
never has to reach a rail. The two tie cells take 48 inputs between them.

Spare flops are scanned like the design's own. ``SE`` is on ``scan_en``, ``CLK`` on the ungated
``clk`` tree (``pclk`` in the two APB clusters), ``D`` on the tie-low net, and ``SI`` and ``QN``
on a chain. They are stitched with the other flops by placement, so chains 0 to 14 stay balanced
within one flop and the four ``pclk`` spares join chain 15. No spare is last on a chain, so a
fix never adds loads to the stage that drives a scan output. Where one would be, the stitching
moves the last design flop behind it. The block stays full scan, and a fix that takes a flop
recuts only its ``D`` and the loads of its ``QN``.

Spare gates, tie cells and tie nets are dont_touch from the moment they are created, so repair
neither sizes, buffers nor removes them. Spare flops get dont_touch only once the clock tree is
built, because the tree builder stops on a dont_touch sink. Detailed placement legalises the
clusters and then sets every spare FIRM, and later stages place and repair around them. The late
ECO stops if any spare has lost its master, place, orientation or ties, and its change check
counts a spare that it touched as changed. The target is zero.

Budgets
~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - figure
     - plan
     - basis
   * - cells
     - about 1,300
     - 59 clusters of 23 (1,357)
   * - share of standard cells
     - about 1.3%
     - about 104,000 in the routed base
   * - area
     - 165 um^2
     - 2.9 um^2 a cluster
   * - utilization
     - +0.5%
     - of the core area, as the outline's 52% is counted (0.6% of the core outside the macros)
   * - clock sinks
     - 114 ``clk``, 4 ``pclk``
     - two flops a cluster, ``pclk`` in the two APB clusters
   * - clock power at SS
     - about 0.15 mW
     - 1.34 uW a ``clk`` flop (0.95 uW and 0.385 uW of tree, run power-01)

Every locked limit and every release 1.3 target stays, except that the standard-cell count and
area may exceed release 1.3's by the spares alone. Equivalence, LVS and DRC see the spares as
ordinary cells with open outputs. The measured distances, utilization with and without the
spares, spare sinks and power are in run release-1.4.

Late kit update
---------------

After sign-off on the installed kit, a late kit update lands, and we take it by ECO on the
signed-off database. A script builds the late kit at build time from the installed one, under
build/:

- Liberty copies, for every corner and threshold voltage, without the banned cells ``FAx1``,
  ``HAxp5``, ``MAJx2``, ``MAJx3``, ``MAJIxp5``, ``AOI333xp33``, ``OAI333xp33``, ``AO333x1``,
  ``AO333x2``, ``OA333x1``, ``OA333x2``, ``INVxp33``, ``INVxp67``, ``HB1xp67`` to ``HB4xp67``,
  ``CKINVDCx5p33``, ``CKINVDCx6p67`` and ``CKINVDCx9p33``
- extraction rules and layer values with the wire capacitance per unit length raised by 10% on
  M1 to M3 and by 6% on M4 to M7, and the resistance unchanged

The ECO replaces every banned instance and repairs timing against the late kit's views. Its
limits:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - limit
     - value
   * - banned instances
     - 0
   * - macros, pins and outline
     - unmoved
   * - other standard-cell instances changed
     - at most 8%

A banned instance may be replaced by one or more allowed cells in its place, and that does not
count against the 8%. Every other instance added, removed, resized or moved does. Fill cells are
taken out and put back in every round and are not counted. With about 104,000 standard cells in
the routed base the 8% is about 8,300 instances.

The base is built on the installed kit as it ships, so it holds the banned cells that synthesis
and repair chose: 18,854 in the routed base of run route-06. Most are fractional inverters
(``INVxp33`` 10,597 and ``INVxp67`` 2,276) and the ``HB`` delay cells that hold repair puts in
front of the macros and port registers (5,848). Each of these has an allowed cell of the same
function and pins, found by its Liberty function and nearest in input capacitance: ``INVx1`` for
the inverters, ``BUFx2`` for ``HB1xp67`` and ``HB2xp67``, ``BUFx5`` for ``HB3xp67`` and
``BUFx3`` for ``HB4xp67``. The 111 ``FAx1``, 18 ``MAJIxp5`` and 4 ``MAJx2`` have none. The ECO
rebuilds each at its own site from allowed gates: an adder's sum from ``XOR2xp5`` and
``XNOR2xp5``, and every carry or majority from an ``OR2x2`` of two inputs followed by an
``AOI22xp33`` (inverted outputs) or ``AO22x1``. The third input, the carry of a ripple chain,
enters only the last gate, so the chain passes one gate a bit. No
banned cell lies in the clock tree, which is built from ``BUFx4`` to ``BUFx24``, so the tree and
its skew are left as they are.

On run eco-02 the late kit's wires took 12.5 ps from the worst setup path in our report, and the
swaps and rebuilt gates another 14 ps, from +76.2 to +46.3 ps. The 30 ps margin that the base was
closed with therefore covered the update without any setup repair, and one round of hold repair
added 208 buffers. Apart from the banned cells and their replacements, 209 standard cells changed
(0.25%).

The late sign-off variant uses the same limits with the late kit's Liberty and extraction at
every corner. Its frozen table holds the clock tree, ports, pins, pin order and outline against
the base database. Macros are held to their places by the ECO's own change check, which also
measures the 8% share exactly. The sign-off command's change figures cannot leave the banned
cells out, so the late variant records their total share as a goal without a bound.

Release 1.1: price guard
------------------------

The ingress units refuse a quote set with price 0 and a taker order with limit 0 (the interface
gives the rule). Both checks sit in the ingress decode, one register after the port, next to the
quantity-zero check. In logic each is a 24-bit zero detect on the port register's price or limit
bits and one more input to the error term, so no port-budget path is touched. The checks are
part of ``rtl/llme_quote_ingress.sv`` and ``rtl/llme_taker_ingress.sv`` and are synthesized with
the rest of the block, and the testbench's ``price_guard`` run covers them.

Release 1.1 brought the checks in by functional ECO on the late variant's signed-off database,
because the late kit was in force by then and the base and late layouts stayed as released. The
block has no spare cells, so that was an all-layer ECO of 20 gates from the late kit's Liberty,
placed next to the port registers with no flip-flop added. It was signed off as
``llme_slice-eco1``, with at most 0.5% of standard-cell instances changed against the late layout
on top of the late variant's limits. Release 1.3 lays the block out again, so it carries the
checks in its RTL and has no such variant. This section at commit 58f6f57 describes the ECO's
gates, script and sign-off in full, and ``make signoff`` on that commit rebuilds it.

Release 1.5: quantity guard
---------------------------

The ingress units refuse a quote set or a taker order of 2^20 lots or more (``QTY_GUARD_BIT`` in
``llme_pkg``), as they refuse a zero price (the interface gives the rule). The quote's error term
gains ``~op[0] & |qty[23:20]`` (an op with bit 1 set errs already) and the taker's gains
``|qty[23:20]``. Both come from the port registers, beside the other checks, and no flip-flop is
added. The checks are part of ``rtl/llme_quote_ingress.sv`` and ``rtl/llme_taker_ingress.sv`` and
are synthesized with the rest of the block, so the base and late databases both have them.

The locked testbench and its reference model do not know the guard, so every bench run uses a
copy of them with ``tests/bench/quantity_guard_tb.patch`` applied (``make bench-src``). The patch
adds the guard to the model and adds the ``quantity_guard`` run, which checks the guard on both
ports and catches each of the 14 faults of ``make quantity-guard-faults``.

Release 1.5 made the guard a metal-only fix with spare cells on the late layout, which this
section at commit 19d9078 describes in full (``flow/eco2.tcl``, run eco2-01), and ``make
signoff`` on that commit rebuilds it.

What these figures rest on
--------------------------

The outline, the utilization and the IR drop are measured on the routed base (run route-07, which
the release run release-1.3 repeats exactly). The README's figures for both kits are those of
release-1.3. The channel widths and the hold-buffer count are the
plan's estimates, from the LEF sizes and the pin counts, and the layout check holds the channels
to them. The SRAM timing and power rest on the kit's typical-only abstract views, under the
derate of the constraints, so every figure on a path into or out of a macro is an estimate.
