cts-01: SRAM clock pins on the flop tree
=========================================

.. image:: img/cts-01.png
   :width: 400

The clock tree stage ran four ways on the place-02 netlist (commit 4e6ffe4, depth 24), each
followed by the same setup and hold repair at SS and FF on placement estimates:

A. the seven macros left on ``clk``, as the tree builder takes them by default;
B. their clock pins taken off before the tree, and each macro then given a copy of the nearest
   buffer that drives flops, fed from that buffer's input net;
C. as B, with the two pending-record macros fed one tree level higher;
D. as B, with every macro fed one tree level higher.

The tree itself is the same in B, C and D: LVT buffers (BUFx4 to BUFx12, a BUFx24 root), clock
wires estimated as M5, and a skew limit of 25 ps (see below). The builder reported 274 to 285 ps of latency
and 11.4 ps of skew for 15,946 flops, and 65 ps for the 69 flops of ``pclk``.

In A the builder balanced the macros with the flops, within 4 ps. But the 25 fF macro pins
lengthened the whole tree by 48 ps, and hold repair needed about 770 more buffers than in D::

   A  clock clk    15946 flops, latency mean  318.5 ps, from  315.2 to  321.7 ps
   D  clock clk    15946 flops, latency mean  272.1 ps, from  267.3 to  285.1 ps
   D  macro u_timer.u_fine_wheel.u_macro/clk   latency  246.5 ps,  -25.7 ps from the flops' mean

================================  ==========  ==========  ==========  ==========
figure (SS, placement estimates)  A           B           C           D (kept)
================================  ==========  ==========  ==========  ==========
flop latency mean (ps)            318.5       270.8       270.9       272.1
macros against the mean (ps)      +1 to +4    +11 to +21  -27 to +21  -28 to -6
worst port register off mean      2.3         4.9         4.8         9.7
hold buffers added                3,979       3,883       3,603       3,212
worst setup slack (ps)            +64.8       +60.8       +62.0       +65.4
worst hold slack, SS and FF (ps)  +10.0       +10.0       +10.0       +10.0
================================  ==========  ==========  ==========  ==========

In B the macros come in 11 to 21 ps after the flops, because their buffer drives a 25 fF pin
(50 fF for the report queue) where a flop buffer drives about the same in wire and flops. The
record register of commit 4e6ffe4 moved the pending memory's read a cycle earlier, so its
address, not its read data, is now its tight side, with 130 ps of setup slack after routing.
Every macro input needs 50 ps of hold, and every macro input path has over 100 ps of setup
slack, so clocking all seven a level early (D) is the cheapest way to meet that hold: it spares
670 hold buffers against B and gives the read paths, which have over 600 ps, a little more. We
keep D. The worst port register moves to 9.7 ps off the mean, well inside 30 ps.

A to D were built with a skew limit of 25 ps, an option of the tree builder that OpenROAD
lacks, so the flow no longer sets it. On the route-02 placement (with port buffers) the same
stage with and without the limit compares as follows, and the worst port register stays well
inside 30 ps without it:

================================  ==============  ===============
figure (SS, placement estimates)  limit 25 ps     no limit (kept)
================================  ==============  ===============
tree skew by the builder (ps)     9.3             14.9
flop latency mean (ps)            271.4           264.7
worst port register off mean      11.8            14.1
hold buffers added                2,818           2,911
worst setup slack (ps)            +52.7           +62.7
================================  ==============  ===============

A first version of the hook picked the nearest buffer with any load other than a buffer. For two
macros that was a buffer that drives clock gates, which the tree reaches 150 ps before the flops,
so those macros were clocked 150 ps early. The hook now looks only at buffers that drive flops.

Not checked here: the routed tree and the macro latencies at FF, which route-02 reports.
