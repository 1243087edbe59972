eco-trial-01: the late kit update taken by ECO on an early routed database
==========================================================================

Before the base design signs off, we tried the ECO stage (``flow/eco.tcl``) on the route-01
database (RTL of 4e6ffe4) to see what the late kit costs. The kit script builds the late views
in 25 s: 20 cells removed from each Vt and corner, capacitance raised by 10% on M1 to M3 and 6% on
M4 to M7, resistance unchanged. Every banned name matched a cell of the kit, and the script
fails if one is left or a layer is not scaled.

========================  ==================  ===========
figure                    base kit            late kit
========================  ==================  ===========
setup slack at SS (ps)    +63.1 (our report)  +49.3 before repair, +66.9 in sign-off after
hold slack at FF (ps)     +9.2                +9.3 in sign-off after
banned instances          0                   0
cells changed             (none)              17 of 102,403 (0.02%): 16 hold buffers, 1 resize
========================  ==================  ===========

The late kit costs about 14 ps of setup on this layout, well inside the 30 ps margin that the
plan keeps for it, because synthesis and the base layout already leave the banned cells unused.
A stress run with a 70 ps setup margin changed 133 cells (0.13%) and routed clean, and a copy
with three banned cells planted had all three replaced and rerouted clean. The change-count
check (``scripts/eco_changes.py``) failed on each of its four broken cases.

Sign-off of the late variant passed placement, frozen, slack and routing on this trial. Not run
on it: clocks, equivalence, crossings, DRC, LVS and IR drop. The ECO has not yet been run on the
frozen design's database, which waits for the base to sign off.
