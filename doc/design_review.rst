Design review
=============

The plan was reviewed before design work began by reviewers who had no part in it and worked
from the requirements and the plan alone (R1 to R10). A second review of the plan found R11 to
R16. Every finding came with a failing case, and every one changed the design as its fix says.
Bench runs are named as the testbench names them, and the models are the Murphi models run by
``make model``.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Slot N's write to a shared store lands after slot N+1's read. Id 17 times out and a fill
       reuses it with generation 5. LP9's late accept for (17, 4) in the very next slot reads
       the old record, matches, and commits lots that were already returned. An accept in the
       slot after its own order's fill reads a stale open count the same way.
     - high
     - The pending-record and taker-context stores forward their pending write into the next
       read on an address match.
     - run ``review``, pipeline model
   * - R2
     - Two rejects for one order in adjacent slots each read the context before the other's
       rematch has written it. Two sweeps start, one refills the LP that just rejected, and 90
       lots are reserved against 60.
     - high
     - One sweep per context. A return for an order whose sweep is running joins that sweep.
     - run ``review``, and the scoreboard in every run (reserved plus filled never above the
       order, no fill to an excluded LP)
   * - R3
     - A fill takes a whole tier and its entry is removed. The LP rejects without moving, and
       the return comes back as a restored entry that the LP's later update or pull cannot
       reach, so the tier shows twice its lots or survives a pull.
     - high
     - An emptied live entry stays at zero lots and matching skips it. A restored entry appears
       only after a move, pull or eviction.
     - run ``review`` (take a tier, reject, refresh, pull: one entry, then none)
   * - R4
     - A tick makes 40 ids due, which drain one a slot. An accept frees id 39, a fill reuses
       it, and the queued timeout then returns the new reservation early.
     - high
     - A 256-bit due mask. A freeing response clears the bit, and a timeout is granted only
       while it is set.
     - run ``review``, pipeline model
   * - R5
     - A deadline of exactly 64 (c + 1) went to a coarse slot that was cascaded in the same
       tick, and fired a whole wheel turn late (16.4 us at ``TICK_SHIFT`` 8). A queued insert
       with a hold of 0 or 1 tick at ``TICK_SHIFT`` 4 could land late the same way.
     - high
     - The fine wheel holds the current and the next coarse period, the next period is
       cascaded during the current one, and queued inserts for a slot are written before the
       slot is read.
     - run ``timer`` (63, 64 and 65 ticks, a coarse boundary, hold 0 and 4031,
       ``TICK_SHIFT`` 4 with a full insert queue), both models
   * - R6
     - After an odd number of APB accesses both toggles are 1. ``rst_n`` alone clears the
       acknowledge, and after release the core replays the last write. ``presetn`` alone makes
       the core perform a phantom access to address 0.
     - high
     - While a domain is in reset, and until its synchronizers settle, its toggle follows the
       other side's synchronized toggle. An access cut off by a reset ends with an error or is
       dropped.
     - runs ``reset_apb`` (each reset in each cycle of an APB write crossing) and ``apb``
   * - R7
     - ``rst_n`` falls just after an edge. The ready and valid flops reset synchronously, so at
       the next edge ``taker_valid`` and ``taker_ready`` are both high and an order is taken
       while the logic behind the port is being cleared.
     - high
     - Every input ready and output valid is ANDed with the asynchronously asserted reset.
     - run ``reset_traffic`` (``rst_n`` at several offsets in a cycle, in mid-traffic), port monitors
       in every run
   * - R8
     - A fourth reject into a full window both drops or evicts (one report) and cancels the
       order (another), two reports in one slot for a queue that takes one. A restore that
       pushed out a live tail made no report at all.
     - medium
     - A two-entry report buffer ahead of the queue, drained in slots that make no report. A
       restore that evicts a tail reports it.
     - runs ``review`` (four rejects into a full window, every report in order), ``window``
       and ``workload`` (500 events per 1,000 cycles)
   * - R9
     - The outline was to come from a synthesis with plain flops. About 10,000 flops gain at
       least 729 um^2 in the scan swap, so (7,500 + 729 + 5,473) / 24,949 gives 54.9%, not 52%.
     - medium
     - The core is sized with every flop at its scan flop's area plus the inverters that
       QN-only scan flops need.
     - floorplan run (utilization on the scan netlist), and the CI floorplan check (52% plus or
       minus 1)
   * - R10
     - With the west-half macros mirrored and the east-half ones not, the two inner macros of
       the south row face one channel that must take 1,042 nets, about 2,650 hold buffers and
       the south pins, while no pin edge faces the logic north of the row.
     - medium
     - Each macro's pin edge faces a channel of its own, sized from its pins plus five hold
       buffers an input. Only the pending-record pair shares one. No I/O pin stands in front of
       a macro or in its channel.
     - first placement run (congestion and hold buffers per channel), and the CI floorplan
       check (orientation, pins out of channels)
   * - R11
     - A freed id keeps its old bit in the fine wheel. With only the fine slot and an epoch bit
       per id, a reuse whose deadline is two coarse periods after the old one has the same
       slot and parity, so the old bit times the new record out two periods early.
     - high
     - Each id keeps its full 12-bit deadline. A wheel bit counts only when its id is live and
       the deadline equals the tick being processed, and other bits are cleared.
     - runs ``second_review`` and ``timer``, pipeline model
   * - R12
     - An LP pulls its quote while a fill on it is open, and the fill is rejected. The lots come
       back as a restored entry, the LP's next pull finds no live entry and does nothing, and
       the withdrawn lots keep trading.
     - medium
     - A pull that finds no live entry deletes the best restored entry of that LP, side and
       tier.
     - run ``second_review``, message model
   * - R13
     - An order that no quote can fill has no open record and no running sweep, and nothing
       ever ends it. Its context is never freed, and 128 such orders hold ``taker_ready`` low
       for good.
     - high
     - The order ends with ``ORDER_END`` and its context is freed when a sweep ends with no
       open record, or the last record is resolved with no sweep running and the order not
       waiting for a sweep entry.
     - runs ``second_review`` (129 such orders, all end) and ``exhaust``, message model
   * - R14
     - An order for 40 lots meets five asks of 10. After three fills the first LP rejects and
       its 10 lots join the sweep. The fourth fill ends the sweep with 10 lots left, while the
       fifth ask still meets the limit.
     - medium
     - A return that joins a running sweep restarts its count of four fills.
     - run ``second_review``
   * - R15
     - An accept commits the last open record of a live entry that a fill had emptied. The
       entry stays at zero lots with nothing left to refill it, and a side full of such entries
       turns every quote that ranks below them into a ``QUOTE_REJECT``.
     - medium
     - Each entry counts its open records. An accept that leaves a live entry with no open
       record and no lots deletes it in the same slot.
     - runs ``second_review`` (a new quote takes the freed place) and ``window``
   * - R16
     - The tag had an 8-bit generation and no LP check. At full rate an id can come round 256
       times in about 150 us, so a late response can match a later record, and any LP holding
       a right tag can accept or reject another LP's fill.
     - high
     - A 16-bit generation, with the deadline moved out of the record to make room. A response
       must match the record's id, generation and LP, or it is stale.
     - run ``second_review`` (a wrong LP is stale). The 16-bit wrap is too long for a bench run and
       rests on the field width.

Later work found these, and they went through the same table.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R17
     - A fill is granted on the tick condition but takes its deadline three cycles later. At
       ``TICK_SHIFT`` 4, venue time jumps 1,500 ticks in between, the deadline (hold 4031)
       lands more than a wheel turn ahead of the lagging timer, and its 12-bit value matches a
       tick 4,096 earlier, so the record times out long before its deadline.
     - high
     - Venue time samples pass a register where the condition is checked, and a target move
       that would break it waits up to three cycles, until the fills granted under the old
       tick have their deadlines.
     - run ``timer`` (six jump cases at two offsets)
   * - R18
     - The APB handshake toggles have no reset and were cleared only through a condition that
       compares them. In a four-state simulation of the netlist from all-X, the condition stays
       unknown, the toggles never settle, and every control output is unknown 82 ns after
       start, although RTL simulation passes.
     - medium
     - The request toggle is cleared once the park has been seen, the acknowledge follows the
       synchronized request every cycle, and a park hold keeps the core parked until both read
       0, so no condition compares unknowns.
     - ``make reset-check`` on the RTL and the netlist of the last layout stage, run ``reset_apb``
   * - R19
     - With the full deadline of each id compared at every expiry and cascade (R11), a wheel bit
       only filters ids that the compare already selects. A wheel that kept stale bits, or one
       read as all ones, gives the same timeouts, so faults in the wheels' data cannot be seen
       at the ports.
     - low
     - None in the design: the requirements fix the two wheels and R11 needs the compare. The
       wheels still decide which slots are read and written. The surviving mutants in the
       wheel path are listed with the bench's mutant table.
     - mutant check (survivors listed)

Release 1.1
-----------

R20 comes from the plan's review of the price guard. R21 was found while the ECO script was
written, and is kept here because it changed how the release is built.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R20
     - Release 1.1 judged only against the late database. Had the late ECO used 7.7% and eco1
       0.4%, the late-kit database that is handed over would differ from the signed-off base by
       8.1%, over the 8% rule, while eco1 passed. A zero detect taken from a synthesis on the
       installed kit could also bring in ``INVxp67`` or ``INVxp33``, which eco1 alone would not
       count.
     - medium
     - eco1 keeps the late variant's limits as well as its own 0.5%: no banned instance, and at
       most 8% of the other standard cells changed against the base. The new gates and the
       equivalence netlist come from the late kit's Liberty only.
     - ``make eco1-check`` (both shares and the banned count), its broken cases
       ``tests/cases/eco1``, sign-off of ``llme_slice-eco1``
   * - R21
     - The error terms are nets that synthesis named (``_047633_`` and ``_038497_`` in the late
       netlist). An ECO that rewires them by name attaches the new gates to whatever net
       carries that name after any change upstream, and still routes clean.
     - medium
     - ``flow/eco1.tcl`` finds each term by its logic, as the one net in front of the error
       register whose cone starts exactly at the port register bits of the released check,
       reads its polarity by evaluating it, and stops if it finds none or several.
     - equivalence of the eco1 netlist with the patched RTL (ours and sign-off); the same
       netlist against the released RTL is not equivalent (run eco1-01)

Release 1.2
-----------

R22 was found while the survivors of the sign-off mutant draw were diagnosed (run
mutants-wheel-01). It is the case of R19 seen from the memories' side.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R22
     - A wheel memory that no port depends on. With the fine wheel's clock stopped (mutant 18)
       its read port keeps its start value, and from all ones every timeout still comes out at
       its tick, because the deadline match masks the word. A coarse slot that is not cleared
       at the start of its cascade (mutant 92) is masked the same way. Neither can be caught by
       a test written from the specification. Mutant 18 takes one of the four survivors that
       the all-modules draw allows, and 92 one of the control draw's six.
     - low
     - None in the RTL, which release 1.2 leaves as released, and the requirements fix both
       wheels. A wheel that loses its bits is still caught: from a zero start, run ``timer``
       fails on mutant 18 at cycle 1273.
     - ``make mutant-trace`` (every port of every bench run identical, cycle by cycle, with
       mutants 3, 18 and 92; differs and fails with a dead fine wheel that starts at zero)

Release 1.3
-----------

The plan's release 1.3 section, which puts the wide register banks behind clock gates, went
through the same review. G1 to G4 are its findings. The SRAM clock gates came later, from the
power breakdown that G1 asked for.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The plan's timer section still gave each pending id a 6-bit slot and an epoch bit, 7
       flops and so below the gating minimum of 8, while the power estimate counted a bank of
       3,072 deadline flops. The 10% power goal rested on that count, and no measured breakdown
       of release 1.2 stood behind it.
     - high
     - The timer section now describes the built design, a 12-bit deadline per id (R11). The
       goals give the basis of the estimate (about 1.4 uW for a flop clocked every cycle at SS,
       about 5,300 newly gated flops, about 0.8 mW for the new gates, about 11%) and the late
       goal exactly (48.8 mW, with 48.3 mW on base). Release 1.2's power is broken down by group
       and by unit before any RTL change.
     - run power-01 (which also corrected the plan: the macros' clock energy, hence the macro
       gates), ``make clock-gating-report`` on the synthesized and routed netlists, and the
       sign-off power of both variants against their goals in run release-1.3
   * - G2
     - About 4,650 fewer cells raise the SLVT share by a factor of about 1.056, so a variant
       that had 33.2% or more would now break the 35% limit. The late ECO's 8% allowance of
       changed cells shrinks the same way.
     - low
     - None needed. Release 1.2 has 9.18% SLVT on base and 9.16% on late, so the share stays
       near 9.7%, and the late ECO used 0.25% of its 8%. Both figures are reported for both
       variants.
     - the SLVT share and changed-cell share of both variants in run release-1.3
   * - G3
     - A gate on the sweep registers that opens only at a sweep's start and at its steps stays
       shut when a reject or timeout for the order of a running sweep is merged into it. The
       returned lots and the newly excluded LP are then lost.
     - medium
     - A gate's enable is exactly the OR of every load condition of its group, and the
       specification's table lists the terms. The match unit's sweep table, whose load terms
       include the reject or timeout merged into a running sweep (``return_joins_sweep``),
       stays ungated, because its enable also comes from the arbiter's round robin
       (``intake``). No gate therefore carries the merge term.
     - the locked bench, ``make equiv-release`` (the synthesized netlist against release 1.2's
       RTL with the price guard) and the cycle-by-cycle port traces of run gating-01
   * - G4
     - The rule let a group take a registered enable wherever no latency bound applied. Report
       staging loads on a condition that comes from the window's phase B rank compare, so with a
       registered enable it would load a cycle late, and every report would leave a cycle later.
     - medium
     - A gated group loads in exactly the cycle it loads without the gate. A group whose load
       condition is not ready for the gate's setup in that cycle stays ungated and is listed
       with its reason. The report unit's ``writer_report`` gets no gate on its load (``take``).
       It stays on the buffer's gate, which opens on the phase alone, and ``take`` selects in
       the data path.
     - the locked bench, unchanged, on RTL and netlists, the port traces of run gating-01, and
       the specification's table (section Clock gating)

Release 1.4
-----------

The plan's release 1.4 section, which adds spare cells for metal-only fixes, went through the
same review, and S1 to S5 are its findings. C1 and C2 come from the review of release 1.3 and
are the release's only RTL changes. The spare report is ``make spare-report``, run on the placed
layout in CI and on the routed layout in ``make signoff``. Its figures for the released layout
are in run release-1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The wheels (33.25 by 46.8 um) and the pending-record macros (16.72 by 42.0 um) stand on
       the south edge, with the timer logic and its hold buffers in their channels down to the
       core edge. With every channel closed to spares, a buffer at the south end of a channel
       is about 46 um from the nearest cluster, where the rule allows 25.
     - high
     - Two clusters in each channel of the south row, at a quarter and three quarters of the
       lower macro's height, beside the pin-access band. Only the band and the space in front
       of I/O pins stay closed. A channel with no room beside its band is widened by a
       cluster's width.
     - the spare report's distances on the placed and routed layouts, channel cells included;
       the six channel clusters of the plan
   * - S2
     - Spare flops with ``SE`` tied low and on no chain leave about 100 flops out of the 16
       chains, so the block is no longer full scan, and a fix that used one would have to
       rewire ``SE``, ``SI`` and a chain's order.
     - medium
     - Spare flops are stitched like the others, by placement: ``SE`` on ``scan_en``, ``clk``
       ones on chains 0 to 14 balanced within one flop, ``pclk`` ones on chain 15, only ``D``
       tied, and none last on a chain.
     - ``make scan-flush`` through every chain with the spares in it; the layout check's chain
       rules (balance, no chain ending on a spare), with a broken case of a spare last
   * - S3
     - All spare flops are on ``clk``. A fix that needs a new ``pclk`` register in the APB unit
       must then add an unsynchronized crossing or move a spare onto the ``pclk`` tree as an
       unbalanced sink.
     - medium
     - The flops of the two clusters beside the APB logic are on ``pclk`` and on chain 15.
     - the spare report's flops by clock (four on ``pclk``); ``make scan-flush`` of chain 15
   * - S4
     - A 6 by 4 grid over the 221 by 147 um core has a pitch of about 36.9 um and leaves points
       26 um from every grid cluster, over the 25 um rule before any macro takes a grid point.
     - medium
     - The grid follows from the rule, 7 by 5 at 31.6 by 29.5 um and 21.6 um at worst.
       Density clusters come on top, and the plan adds a cluster wherever a cell is still
       short (59 clusters and 1,357 cells in this revision).
     - the spare report's worst distance to the nearest full cluster
   * - S5
     - A cluster has 19 gates and 2 flops, about half of the 30-gate, 4-flop fix it serves,
       but the rule promised only one cluster within reach, so the other half of such a fix
       could sit 37 to 47 um away.
     - medium
     - Every standard cell within 25 um of one full cluster and within 40 um of a second.
     - the spare report's distance to the second full cluster
   * - C1
     - The crossing entry for the core reset's test-mode bypass named ``rst_n`` with no
       endpoints, so it excused every crossing from ``rst_n`` in functional mode on the strength
       of one synthesized cell, an AOI222 that held the consensus term.
     - medium
     - The bypass is built in ``llme_reset_sync`` from an ``INVx1`` and an ``AO22x1``, kept as
       built by synthesis, layout and the late ECO. The entry goes, and so do the ``presetn``
       and ``port_ready`` entries, because both pins now reach only the synchronizers. The
       remaining reset entries name their endpoints.
     - the sign-off's crossing check on the layout (run crossing-01), and in run release-1.4
   * - C2
     - From an all-ones start the locked bench's ``reset_traffic`` run stops in
       ``u_report.buffer_bound`` at the second clock edge, 44 ns before ``rst_n`` is first
       asserted, because the check was live before any reset with the counts at their start
       values.
     - low
     - No fault of the design. The check waits for the first clock edge in reset, through a
       flag that an ``initial`` process clears, and fails once on a real overflow after reset.
     - ``make report-bound-test`` and its four broken cases (run reset-01)

Release 1.5
-----------

The plan's release 1.5 section, which adds a quantity guard as a metal-only fix on the late
database, went through the same review, and T1 to T5 are its findings. The fix stage is
``flow/eco2.tcl`` and its change report ``make eco2-check``, whose figures are in run eco2-01.
The digest check's are in run digest-01. The guard is now in the RTL, so these make targets and
the eco2 sign-off run only at commit 19d9078, where the metal-only fix was made.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 27 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A tapped quantity bit's net runs up to about 100 um from its port register, partly on M6
       or M7. Routed again whole on M1 to M5, it loses its upper segments, so those masks change
       too, and a frozen layer list written after the fix from whatever stayed the same passes
       any result. The longer, lower route can also take slack from the paths through the net,
       with no repair allowed to win it back.
     - high
     - The masks to remake are fixed before the fix, M1 to M5 and V1 to V4, and the eco2
       sign-off's frozen layers are M6 to M9 and V5 to V8. A tapped net keeps its wiring and
       gains only a branch from its driver's pin, and every other routed net is held as special
       wiring while the router runs. A net routed again whole (a cut net or a used tie net) must
       lie on M1 to M5, so a join that reaches higher is not tried. As built no quantity bit is
       tapped, because the guard comes from a net that already ORs bits 23 to 20.
     - the frozen check of the eco2 sign-off; the fix stage and ``make eco2-check`` (layers of
       every changed shape, tapped wiring kept), with slack through the fix's nets before and
       after in run eco2-01
   * - T2
     - Routed databases are not committed, so eco2 starts from a late database rebuilt in the
       same run. If a tool update or the host moves one cell by one site, the rebuilt base
       layers are no longer release 1.4's, every frozen check of eco2 still passes against that
       rebuild, and the metal change is drawn for a base that was never released.
     - high
     - A digest of release 1.4's late base layers (every instance with master, place and
       orientation, filler included) is committed in ``eco/`` with its generator,
       ``scripts/base_digest.py``. It also sums the wiring on M6 and above, the masks that the
       fix keeps. The fix does not start unless the rebuilt late DEF gives it.
     - ``make eco2-digest`` (run digest-01) and ``make eco2-digest-test``, which fails the
       check on four changed copies (a filler moved one site, a master swapped, an M7 wire
       moved one track, no components)
   * - T3
     - The plan held that the locked bench passes unchanged on the patched RTL and traces equal
       to release 1.4, without looking at what it sends. A run that sends 2^20 lots or more,
       such as a test of the field's largest value or random 24-bit quantities, gets a
       ``QUOTE_ERROR`` or ``ORDER_ERROR`` instead and differs. A reading of the bench found no
       quantity above 1,000 lots outside the random data sent during reset, but the claim needs
       a count.
     - medium
     - The trace first counts each run's guarded sets and orders, through a counter bound into
       the bench. A run with none must pass and trace equal. A run with some may differ from its
       first guarded transfer on and is left to the patched bench, whose ``quantity_guard`` run
       checks the guard on both ports.
     - ``make eco2-release-trace`` and its broken cases (``make eco2-release-trace-test``); the
       patched bench on the patched RTL and in the eco2 sign-off's bench check;
       ``make quantity-guard-faults`` (14 faults of the guard, each caught)
   * - T4
     - Release 1.4 keeps every spare gate, tie cell and tie net dont_touch in the late database,
       and the database refuses to connect or disconnect a pin of such an instance or net, so
       the fix would stop at its first connection.
     - medium
     - The fix stage clears dont_touch on exactly the spares and tie nets that it uses, in its
       trials as in the drawing, makes the connections and sets the flag again. The change
       report reads the flag of every spare cell and tie net in the fixed database and fails on
       one without it, used or not.
     - the fix stage and ``make eco2-check`` (run eco2-01)
   * - T5
     - The quote's term ``~op[0] & |qty[23:20]`` also taps the op bit 0 net, which gains a load
       and a branch of wiring, but the plan's list of changed nets left it out. A target that
       the rerouted nets are exactly the fix's would then flag it, or be judged against a wrong
       list.
     - low
     - The op bit 0 net is a tapped net like the two guard nets. The list of changed nets, with
       each net's kind (cut, new, tapped or tie), is written by the fix stage as it draws, not
       taken from the plan, and it holds the used clusters' tie nets as well.
     - ``make eco2-check``, which fails on a changed net that the list lacks and on a listed net
       that did not change (run eco2-01)
