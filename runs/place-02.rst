place-02: pending record registered before the window compare
=============================================================

.. image:: img/place-02.png
   :width: 400

place-01 showed that the pending record memory's read data fed the window's find-equal compare
and the stale check in the same cycle, 28 to 31 gates after a 240 ps read. At depth 24 the same
flow on the unchanged RTL still missed by 33 ps (TNS -90 ps, 4 endpoints), all from
``u_pending_mem_lo``. We changed three things in the RTL (commit 4e6ffe4):

- the record read goes out in the grant cycle and is registered before phase A, with the writes
  of both earlier slots forwarded into the register, and the context read follows a cycle later;
- the window's delete gets its own match prefix (live and pull lookups only), so the find-equal
  key no longer reaches the shift multiplexers; a trial synthesis had reported -193 ps on that
  structural path;
- the port gates get their own reset synchronizer, ``u_port_reset_sync``, which drives only the
  five gates and can be placed near them, instead of the net that also resets every flop.

===========================  =================  ================
figure (SS, ideal clocks)    before (depth 24)  place-02
===========================  =================  ================
worst setup slack (ps)       -33.0              +60.3
total negative slack (ps)    -90.2              0
worst hold slack (ps)        -6.4               -6.4
cells after placement        102,102            101,486
cell area (um2)              18,353             18,176
===========================  =================  ================

The worst paths are now the window lookup into ``r_more`` and the squash flag (+60.3 ps, a
structural path through a shared price multiplexer), the timer's due pick (+62.3 ps), the
registered record into ``ask_a_valid`` (+71.1 ps) and ``u_port_reset_sync`` to ``taker_ready``
(+80.4 ps). The bench, the taker-to-fill latency (6 cycles) and the rate bench (an event in
every slot of 100,000) are unchanged.

Not checked here: clock tree, routing, the FF corner and shift mode. Hold is repaired after the
tree.
