synth-01: first synthesis at full size
======================================

The first synthesis of the whole slice took the RTL of commit 7b42935 with the slow-corner LVT
and SLVT Liberty and the late kit's cells left unused. At ``WINDOW_DEPTH`` 32 it gave 102,174
cells and 17,639 registers, twice the plan's estimate of 48,000 cells and 10,000 flip-flops.
The windows alone are about 27,000 cells a side at depth 32, because each of their 115-bit
entries has a flip-flop, an inverter (the scan flops have only QN) and about two multiplexer
cells per bit, and about 250 cells of comparators. The timer is about 20,000 cells, most of it
the 12-bit deadline held for each of the 256 pending ids and its comparators.

=============  =======  =========  ============  ===========
WINDOW_DEPTH   cells    registers  area (um2)    SLVT share
=============  =======  =========  ============  ===========
24             88,800   15,700     (not kept)    (not kept)
32             102,174  17,639     17,634        18.9%
40             117,500  19,400     (not kept)    (not kept)
=============  =======  =========  ============  ===========

The counts at 24 and 40 came from trial runs while the RTL was still changing, so they are
rough. Depth 24 comes nearest the estimate, and the RTL's default is set to 24 from commit
7b42935 on. No function was cut or added to reach a size. The figures are synthesis estimates
with wires by fan-out, before any repair: worst slack -166 ps against 1111 ps.
