Interface of llme_slice
=======================

The slice keeps one currency pair's quote window, matches taker orders against it, holds each
matched quantity while its liquidity provider (LP) decides, and commits or returns that quantity.
This page gives what is seen at the ports and in the registers, in enough detail to write a
checking model from. Field layouts are also in ``rtl/llme_pkg.sv``.

Ports
-----

Every data port uses a valid/ready handshake. A transfer happens on a rising edge of ``clk``
where valid and ready are both high. Once valid is raised, the data holds and valid stays high
until the transfer (the bench checks this on the slice's outputs). Ready may rise and fall
freely.

================  =========  =====  ===================================================
port              direction  width  use
================  =========  =====  ===================================================
clk               in         1      core clock, 900 MHz (1111 ps)
rst_n             in         1      core reset, active low, asserted asynchronously
pclk              in         1      APB clock, 100 MHz, asynchronous to ``clk``
presetn           in         1      APB reset, active low, asserted asynchronously
taker_valid       in         1      taker order offered
taker_data        in         128    taker order
taker_ready       out        1      taker order taken
quote_valid       in         1      quote update offered
quote_data        in         128    quote update
quote_ready       out        1      quote update taken
lpr_valid         in         1      LP response offered
lpr_data          in         64     LP response
lpr_ready         out        1      LP response taken
fill_valid        out        1      provisional fill offered
fill_data         out        128    provisional fill
fill_ready        in         1      provisional fill taken
rpt_valid         out        1      execution report offered
rpt_data          out        128    execution report
rpt_ready         in         1      execution report taken
vt_valid          in         1      venue time sample present
vt_time           in         64     venue time in ns
apb_psel          in         1      APB select (``pclk``)
apb_penable       in         1      APB enable
apb_pwrite        in         1      APB write
apb_paddr         in         12     APB byte address
apb_pwdata        in         32     APB write data
apb_prdata        out        32     APB read data
apb_pready        out        1      APB ready
apb_pslverr       out        1      APB error
scan_en           in         1      scan shift enable, 0 in functional mode
test_mode         in         1      test mode, 0 in functional mode
scan_in           in         16     scan chain inputs
scan_out          out        16     scan chain outputs
================  =========  =====  ===================================================

Prices are unsigned integer ticks and quantities unsigned lots. A bid ranks better with a higher
price and an ask with a lower one. Side 0 is bid and side 1 is ask.

Taker order
~~~~~~~~~~~

=======  =========  ==========================================================
bits     field      meaning
=======  =========  ==========================================================
31:0     order_id   returned in every fill and report of the order
55:32    limit      worst price the order takes, 1 or more
79:56    qty        lots wanted, 1 or more
80       side       0 buys (sweeps the ask window), 1 sells (sweeps the bids)
127:81   reserved   must be zero
=======  =========  ==========================================================

An order with quantity 0, limit 0 (buying or selling) or a reserved bit set is not matched. It
is taken at the port like any other order, takes no taker context or sweep place, and ends at
once with an ``ORDER_ERROR`` report that has ``last`` set. An accepted order takes one of 128
taker contexts until it ends, and one of four sweep places while it sweeps. The taker port holds
up to two orders that wait to start (for a context, a sweep place, or room for their first fill),
and ``taker_ready`` is low while both are held.

An order of 2^20 lots (1,048,576) or more is an error as well and ends in the same way, so the
largest order accepted is 1,048,575 lots, although the quantity field is 24 bits wide. An order
that fails more than one check gets one ``ORDER_ERROR`` and counts once in ``ERROR_COUNT``.

Quote update
~~~~~~~~~~~~

=======  ========  ===================================================
bits     field     meaning
=======  ========  ===================================================
1:0      op        0 set, 1 pull, 2 and 3 are invalid
2        side      0 bid, 1 ask
8:3      lp        LP id
10:9     tier      tier of this LP and side
34:11    price     price in ticks, 1 or more for a set
58:35    qty       lots offered
127:59   reserved  ignored
=======  ========  ===================================================

An invalid op, or a set with quantity 0 or price 0, is dropped with a ``QUOTE_ERROR`` report
(fields as received) and leaves the window unchanged. A pull is not checked for price or
quantity, so a pull with price 0 takes effect.

A set of 2^20 lots (1,048,576) or more is dropped in the same way, with a ``QUOTE_ERROR`` report
that gives the fields as received, so the largest set accepted is 1,048,575 lots. A pull of 2^20
lots or more takes effect. A set that fails more than one check gets one report and counts once
in ``ERROR_COUNT``.

LP response
~~~~~~~~~~~

=======  ==========  ============================================
bits     field       meaning
=======  ==========  ============================================
0        accept      1 accepts the fill, 0 rejects it
8:1      pending_id  from the fill
24:9     generation  from the fill
30:25    lp          the responding LP
63:31    reserved    ignored
=======  ==========  ============================================

A response is stale when its pending id is not open, or its generation or LP differs from the
open record's. Each fill gives its id the next generation, and ``rst_n`` does not restart the
count, so an id's generation repeats after 65,536 uses, with or without core resets in between.
The generation of an id's first fill after power-up is undefined. The slice makes at most one
fill per two-cycle slot, so a late response is recognised as stale whenever it comes less than
145 us (65,536 slots) after its record was closed by a timeout or a core reset. A response later
than that, from the same LP, may be taken for the id's current use. An LP therefore must not
answer a fill more than 145 us after its hold window has run out. A stale response changes
nothing, adds one to ``STALE_COUNT`` and gives a ``STALE`` report.

Provisional fill
~~~~~~~~~~~~~~~~

=========  ==========  ===============================================
bits       field       meaning
=========  ==========  ===============================================
7:0        pending_id  open record that holds the quantity
23:8       generation  generation of that record
29:24      lp          LP of the matched quote
31:30      tier        tier of the matched quote
32         side        side of the matched quote
56:33      price       price of the matched quote
80:57      qty         lots reserved, 1 or more
112:81     order_id    taker order
127:113    zero
=========  ==========  ===============================================

Execution report
~~~~~~~~~~~~~~~~

=========  ==========  ======================================================
bits       field       meaning
=========  ==========  ======================================================
3:0        kind        see below
11:4       pending_id  record concerned, else 0
43:12      order_id    order concerned, else 0
67:44      price       price of the record, entry or quote
91:68      qty         lots, as the kind says
97:92      lp          LP concerned
99:98      tier        tier concerned
100        side        side of the entry or quote concerned
101        last        1 on the report that ends an order
127:102    time        bits 25:0 of the last venue time sample
=========  ==========  ======================================================

======  ===============  ===========================================================
kind    name             sent when
======  ===============  ===========================================================
0       FILL             an accept commits a record; qty is the committed lots
1       ORDER_END        an order ends with lots unfilled; qty is the unfilled lots
2       QUOTE_REJECT     a quote set ranks below a full window; fields of the quote
3       EVICT            an entry is pushed out of a full window; fields of the entry
4       RETURN_DROPPED   a returned quantity ranks below a full window; record fields
5       STALE            a stale LP response; pending_id and lp of the response
6       ORDER_ERROR      a taker order fails its checks; last is 1
7       QUOTE_ERROR      an invalid quote update; fields as received
======  ===============  ===========================================================

Each kind fills the fields below, and every other field is 0. The time field holds bits 25:0 of
the latest venue time sample when the report is formed, one slot after its event, and does not
change while the report waits.

=================  ==========================================================================
kind               fields
=================  ==========================================================================
FILL               pending_id, order_id, price, qty, lp, tier, side of the record, last
ORDER_END          order_id, qty (unfilled lots), last = 1
QUOTE_REJECT       price, qty, lp, tier, side of the quote
EVICT              price, qty (available lots), lp, tier, side of the evicted entry
RETURN_DROPPED     pending_id, order_id, price, qty, lp, tier, side of the record
STALE              pending_id and lp of the response
ORDER_ERROR        order_id, last = 1
QUOTE_ERROR        price, qty, lp, tier, side as received
=================  ==========================================================================

Reports leave in the order of the events that made them. When one event makes two reports, the
one about the window (``EVICT``, ``RETURN_DROPPED``) comes first.

Normal operation
----------------

The window
~~~~~~~~~~

Each side holds at most ``WINDOW_DEPTH`` entries (24 in this design), ranked by price and then
by arrival, earlier first. Each entry has a price, an arrival number, an available quantity, an
LP, a tier, and a restored flag. Every quote set gives its entry the next arrival number, which
counts from 0 after reset and is 48 bits wide.

A *live* entry comes from a quote set. Each LP, side and tier has at most one live entry. A
*restored* entry comes from a returned quantity whose live entry has gone. Quote updates never
change a restored entry, except the pull rule below.

========================  ===============================================================
event                     effect on the window
========================  ===============================================================
quote set                 deletes the live entry of that LP, side and tier, if any, then
                          inserts a live entry at its rank with a new arrival number
quote pull                deletes the live entry of that LP, side and tier; if there is
                          none, deletes the best restored entry of that LP, side and tier
provisional fill          takes lots from the best entry of the swept side that has lots,
                          meets the limit, and whose LP is not excluded for the order
accept                    commits the record; may delete its emptied live entry (below)
reject or timeout         returns the lots to the entry with the record's price and
                          arrival, or inserts a restored entry at that rank
========================  ===============================================================

A price meets a buy order's limit when it is at or below the limit, and a sell order's when it
is at or above it.

An insert into a full side (quote set or restore) either ranks below every entry, and is then
dropped with a ``QUOTE_REJECT`` or ``RETURN_DROPPED`` report, or pushes out the worst entry,
which is reported as ``EVICT``. An entry with equal price and arrival cannot occur twice.

A fill never takes more than the order's remaining lots or the entry's available lots. When a
fill empties a restored entry, the entry is deleted. An emptied live entry stays in place with
zero lots, so that a return finds it, and matching skips it. Each live entry counts its open
records. When an accept, reject or timeout leaves a live entry with no open record and zero
lots, the entry is deleted in that event's slot.

Taker orders
~~~~~~~~~~~~

An order's *sweep* takes at most four fills, one per event slot, each from the best eligible
entry at that slot. A sweep ends after its fourth fill, when the order's remaining lots are 0,
or when no eligible entry is left. A fill gets a free pending id with its generation, and a
deadline from its LP's hold window.

An order can have at most one sweep at a time. A reject or timeout on the order returns the
lots to the window, adds them to the order's remaining lots, and puts the LP on the order's
excluded list (four places). Then:

- an LP that is already on the list takes no second place;
- with no sweep running, a new sweep starts for the remaining lots; if all four sweep places are
  taken, the order waits for a place and then sweeps;
- with a sweep running, the lots join it and its count of four fills starts again;
- when the LP is the fourth excluded one, no new sweep starts, a running sweep stops, an order
  that waits for a sweep place stops waiting, and the remaining lots are cancelled. Lots that
  return to the order later are cancelled as well.

An order ends when no sweep is running or waiting to start and no record is open. The report
that ends it has ``last`` set. If all lots were committed that is the ``FILL`` of the last accept.
Otherwise an ``ORDER_END`` report gives the unfilled lots, and follows the ``FILL`` when an accept
ended the order.

LP responses and timeouts
~~~~~~~~~~~~~~~~~~~~~~~~~

Each open record has a deadline. With the fill made during fine tick ``T`` (the tick number
of the latest venue time sample when the fill takes its lots, even while the timer is still
catching up) and the LP's hold window ``W``, the deadline is tick ``T + W + 1``, so the LP always has at least ``W`` whole fine
ticks. The timeout is taken no earlier than the slice's processing of tick ``T + W + 1``, and at
most one fine tick plus queued work later. An open record whose response arrives before its
timeout is taken is answered by the response alone.

Fine ticks come from venue time: tick number ``vt_time >> TICK_SHIFT``. The slice processes
one tick number after another and catches up after a jump of venue time. A jump of 4096 ticks or
more, or venue time going backwards, restarts the tick count and makes every open record due.
Fills made before the first venue time sample count from tick 0. Changing
``TICK_SHIFT`` while records are open moves their deadlines in time, so it is set while idle.

Latency and rate
~~~~~~~~~~~~~~~~

- A taker order taken at edge *n*, with a matching quote in the window and no other event
  waiting, raises ``fill_valid`` so that the fill can be taken at edge *n* + 7 at the latest.
- The slice completes one event (a quote update, an LP response, or one provisional fill)
  every two cycles, at any window depth, while its outputs are taken.
- Each report is offered within a bounded number of cycles of its event. A report stalled by
  ``rpt_ready`` low eventually stalls events that make reports.

APB registers
-------------

APB accesses are on ``pclk`` and take effect in the core. Each access waits (``apb_pready``
low) until the core has acted, which takes a few cycles of each clock. Registers are 32 bits;
unused bits read 0.

=============  ====================  ======  =============================================
address        name                  access  meaning
=============  ====================  ======  =============================================
0x000          CONFIG                RW      bits 4:0 TICK_SHIFT, 4 to 16, reset 8
0x004          STATUS                RO      bit 0 core ready (initialisation done)
0x010          STALE_COUNT           RO      stale responses
0x014          QUOTE_REJECT_COUNT    RO      quote sets that ranked below a full window
0x018          ERROR_COUNT           RO      invalid quote updates and taker orders
0x01C          TIMEOUT_COUNT         RO      records ended by timeout
0x020          FILL_COUNT            RO      provisional fills sent
0x100 + 4 lp   HOLD[lp]              RW      bits 11:0 hold window in fine ticks, 0 to
                                             4031, reset 16
=============  ====================  ======  =============================================

Addresses that are not a multiple of 4 are unmapped. Counters wrap at 2^32 and are cleared by the core reset. ``apb_pslverr`` is raised, and nothing
is written, for an unmapped address, a write to a read-only register, a value out of range, and
any access while the core is in reset or initialising. The whole 32-bit write value is checked,
so a set bit above a field's width is out of range. A read that errs returns 0. Because every
access errs until the core is ready, a STATUS read that completes always reads 1, and software
polls STATUS until a read completes without an error.

Resets
------

=========  ================================  =====================================================
reset      minimum length                    effect
=========  ================================  =====================================================
rst_n      8 ``clk`` cycles                  clears the window, contexts, open records (but not
                                             their generations), timer, report path and core
                                             registers; readies fall at once
presetn    4 ``pclk`` cycles                 clears the APB interface; the core keeps working
=========  ================================  =====================================================

Both resets are asserted asynchronously and released in step with their own clock. While
``rst_n`` is low, ``taker_ready``, ``quote_ready``, ``lpr_ready``, ``fill_valid`` and
``rpt_valid`` are low, so no transfer completes. After release the core clears both timeout
wheels (64 cycles), and the three readies stay low until it has done so, at most 100 ``clk``
cycles after release. The first transfer can then complete in the first cycle that ready is
high. Register values set over APB are lost with ``rst_n`` and return to their reset values.

A reset of one domain alone leaves the other working. An APB access that reaches the core while
``rst_n`` is low or before the core is ready ends with ``apb_pslverr`` and has no effect. An
access whose setup phase is sampled by ``pclk`` while ``rst_n`` is low therefore never takes
effect, and one whose setup phase is sampled 100 ``clk`` cycles or more after the release (with
``presetn`` released too) completes normally. In between, either outcome is allowed, because the
core becomes ready about 67 cycles after the release, and an access that waits for the ``pclk``
side to settle after ``presetn`` can reach the core after that. An access that completes
without an error took effect. An access that the core had already performed when ``rst_n`` fell
may still end without an error, since its acknowledgement was on its way back; the reset then
clears its effect with the rest of the core's registers. An access cut off by ``presetn`` either
took effect in the core before the reset reached it (within three ``clk`` cycles of ``presetn``
falling) or has no effect, and it never takes effect later.

Requests that meet
------------------

The slice acts as if it handled events one at a time, each seeing the effect of every earlier
one. The order obeys these rules and is otherwise free:

- quote updates in the order taken at ``quote_``, and LP responses in the order taken at
  ``lpr_``;
- taker orders start in the order taken at ``taker_``;
- an order's fills after the order was taken, and in the order sent;
- a response after the fill that it answers has been sent;
- a timeout after its deadline tick.

A bench that races two events must accept the outcome of either order. The cases that can
meet on one record, entry or register are settled as follows.

===============================================  ============================================
case                                             outcome
===============================================  ============================================
a response and the timeout of its own record     exactly one takes effect; if the timeout is
near the same cycle                              first the response is stale (STALE report)
a return and a quote set or pull of the same     free order; the result is that of one of
LP, side and tier                                the two serial orders
two responses for one order                      handled in the order taken; the second sees
                                                 the first's change to the order
a fill and an accept of the same order in        the accept sees the fill (its open-record
adjacent slots                                   count includes it)
a response that reuses the tag of a freed and    stale, unless the generation and LP match
reissued pending id                              the new record
an APB access and either reset                   see Resets
===============================================  ============================================

Release history
---------------

The checks on a quote set with price 0 and a taker order with limit 0 (the price guard) came in
with release 1.1. An unpriced quote or order is a keying error, and a sell with limit 0 would
otherwise take any bid. Release 1.0 handled both as ordinary updates and orders.

Release 1.5 adds the quantity guard, which refuses a quote set or taker order of 2^20 lots or
more (sections Taker order and Quote update), since such a quantity is most likely a price or an
account number keyed into the wrong field.
