crossing-01: the reset bypass as a fixed structure
==================================================

In release 1.3 synthesis built the core reset's test-mode bypass in ``u_core_reset`` as one
AOI222 that also held the consensus term of ``rst_n`` and the second stage. With ``test_mode`` at
0 the term can never change the reset, but it is a structural path from the pin past the
synchronizer to every register the core reset reaches. The crossing check found 3,876 such
crossings, and release 1.3 excused them with a ``[[crossing]]`` entry from ``rst_n`` with no
endpoints. The same kind of entry stood for ``presetn`` (63 crossings into the ``pclk`` flops),
and a third one for the ``port_ready`` registers (3 crossings). An entry without endpoints
excuses every crossing from its pin in functional mode, whatever the netlist holds.

Fix
---

``llme_reset_sync`` now builds ``rst_n_out = test_mode ? rst_n_in : second_stage`` from two kit
cells instantiated in the wrapper: ``INVx1_ASAP7_75t_L`` inverts ``test_mode``, and
``AO22x1_ASAP7_75t_L`` takes ``test_mode`` and ``rst_n_in`` on one pair and the inverted
``test_mode`` and ``second_stage`` on the other. Both are kept by the late update. Synthesis
keeps them (``set_dont_touch`` in the synthesis script, which also checks that it finds three of
each), every layout stage sets them dont_touch, and the late ECO does the same and stops if it
does not find all six. The three entries without endpoints were removed. The port reset's
``port_ready`` entry had to go as well, because with the fixed bypass ``rst_n`` no longer reaches
those registers, and an entry that matches nothing fails the check.

The dont_touch on the bypass inputs kept ``buffer_ports`` off ``rst_n`` and ``presetn``
(RSZ-0085, "can't be buffered due to dont-touch fanout"). The placement stage lifts it for that
one command, so both pins keep their port buffers as in release 1.3.

Before and after
----------------

``signoff run signoff/llme_slice.toml --only crossings`` with its own ``--out`` each time:

==========================  =========================  ==================  ==================
item                        release 1.3 (ad0346e)      first try           after
==========================  =========================  ==================  ==================
unlisted/func               0                          0                   0
reset/rst_n                 4                          4                   4
reset/presetn               2                          2                   2
other/presetn               63, not verified           entry removed       entry removed
other/rst_n (port_ready)    3, not verified            matches nothing     entry removed
other/rst_n (consensus)     3,876, not verified        entry removed       entry removed
synchroniser                4                          4                   4
qualified                   3,420 and 33               3,420 and 33        3,420 and 33
verdict                     pass, 10 items             fail, 7 of 8        pass, 7 of 7
==========================  =========================  ==================  ==================

The first try ran on the routed layout of the bypass without spares, the last on the routed base
with spares (commit f8c0ab6). The check's own lines, after:

.. code-block:: text

   PASS  crossings    7 of 7 items passed, 197 s
           note: mode shift only shifts scan chains, and was not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it

and on the first try:

.. code-block:: text

   FAIL  crossings    7 of 8 items passed, 215 s
           fail other/rst_n: rst_n, u_quote_ingress.port_ready, u_response_ingress.port_ready,
           u_taker_ingress.port_ready: matches no crossing that an earlier entry has not taken

The "not verified" note of release 1.3 is gone: every entry left is of a scheme that the check
verifies, and the reset entries name their synchronizer flops.

What it cost
------------

The six kit cells moved the synthesized netlist. At the default effort one path fell out of reach
and the whole clock was relaxed (the synthesis note FLOW-042), which gave 85,345 cells against
82,739. At effort high the same RTL gives 83,093 cells (run synth-04 in the runs table).

Not checked
-----------

The shift mode is not searched by the check. The bypass's behaviour in test mode rests on the
scan flush, which runs with ``test_mode`` at 1.
