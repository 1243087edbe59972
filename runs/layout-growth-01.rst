layout-growth-01: where the layout of release 1.4 adds cells and SLVT
=====================================================================

Without its 1,357 spares, the routed base of release 1.4 (commit 518a433) has 105,546 standard
cells and 13,121.8 um2, against 103,567 cells and 12,994.9 um2 in release 1.3 (commit ad0346e).
The difference is 1,979 cells and 126.9 um2. Its SLVT share went the other way from release 1.3's
over layout. It rose from 12.44% after synthesis to 20.54% (20.28% with the spares, which are
RVT), while release 1.3 fell from 14.38% to 11.77%. We looked for the layout steps behind both
figures, on the stage databases of the two release runs. The routed DEFs have the MD5 sums of
the release records (43fc27ad... and 01f8dccf...). Nothing in the flow was changed.

``scripts/stage_cells.tcl`` counted every stage database (``make stage-cells``). It leaves out
taps and fill, and counts spares apart from the other cells. The synthesis netlist is counted as
the floorplan reads it, and gives the same cells and SLVT share as synthesis' own report. Cells
were then followed by instance name from one stage's DEF to the next, by a query that is not
part of the project. The placement stage holds four steps, so we ran it once more for each
commit in a scratch folder, from the release run's scan database, with a checkpoint after
global placement, after ``buffer_ports`` and after ``repair_design``. Both runs wrote the release
run's ``6_global_place.def`` again, with the same SHA-256, so the split of that stage below is
the release runs' own.

Figures by stage
----------------

Standard cells without spares, area in um2. Detailed placement, detailed routing and the finish
change no cell in either release.

========================  =======  ===============  ========  =======  ===============  ========
stage                     1.3      SLVT             area      1.4      SLVT             area
========================  =======  ===============  ========  =======  ===============  ========
synthesis netlist         82,732   11,899 (14.38%)  10,328.0  83,086   10,338 (12.44%)  10,361.1
scan swap                 82,732   11,899 (14.38%)  11,499.0  83,086   10,338 (12.44%)  11,532.2
global placement          96,214   23,231 (24.15%)  12,347.6  97,187   13,899 (14.30%)  12,506.5
port buffers              96,878   23,895 (24.67%)  12,386.6  97,851   14,563 (14.88%)  12,545.4
repair_design             97,086   23,891 (24.61%)  12,399.6  98,093   14,652 (14.94%)  12,562.1
placed (setup repair)     96,335   21,860 (22.69%)  12,390.4  98,077   23,601 (24.06%)  12,543.2
clock tree                101,086  11,617 (11.49%)  12,828.5  102,712  23,691 (23.07%)  12,946.8
global route to final     103,567  12,191 (11.77%)  12,994.9  105,546  21,676 (20.54%)  13,121.8
========================  =======  ===============  ========  =======  ===============  ========

The rows from global placement to repair_design come from the reruns. The port buffer row also
holds the 16 scan-out buffers of the stitching. The 1.4 spares (1,357 cells, 171.2 um2) are
added between global placement and the port buffers.

====================  =======================  =======================
stage                 1.3 BUF / INV / HB       1.4 BUF / INV / HB
====================  =======================  =======================
synthesis netlist     385 / 11,378 / 69        405 / 11,331 / 63
global placement      3,157 / 18,865 / 3,291   3,175 / 18,399 / 4,320
placed                3,234 / 18,012 / 3,264   3,445 / 17,813 / 4,387
clock tree            3,795 / 17,852 / 7,547   4,084 / 17,813 / 8,383
routed                3,751 / 17,828 / 10,033  3,999 / 17,839 / 11,003
====================  =======================  =======================

Both have 16,078 flops at every stage. The ``HB`` cells are the kit's hold buffers, but
``buffer_ports`` and placement's repair use them as small buffers too.

Where the SLVT comes from
-------------------------

Placement adds the SLVT in both releases, which have 22.7% and 24.1% when placed. In release 1.3
most of it came with global placement's own timing repair. In release 1.4 that step added
mostly LVT, and the setup repair after ``buffer_ports`` then made 8,495 cells SLVT that had been
LVT (4,220 inverters, 2,549 logic gates, 1,405 HB, 270 buffers and 51 flops) and only 2,044 the
other way.

The releases part at the clock tree stage. In release 1.3 the setup repair on the built tree
started with 3 endpoints under its 30 ps margin and kept 33,293 resized cells, 18,485 of them
by threshold. In the database 11,816 cells went from SLVT to LVT there (5,815 inverters, 2,510
logic gates, 2,414 HB, 1,045 buffers and 32 flops) and 1,769 the other way, so the share fell to
11.5%. In release 1.4 the same repair found no endpoint under the margin, with +31.4 ps worst
slack, and ended with no change kept. The stage kept all 98,077 placed cells as they were, apart from 375
masters (88 clock gates made SLVT among them), and added 638 clock buffers, 3,986 hold buffers
and 11 repair buffers, all LVT. Global routing's repair then lowered the share to 20.5%.

The log of release 1.3's clock tree stage::

   [INFO RSZ-0094] Found 3 endpoints with setup violations.
   [INFO RSZ-0059] Removed 1337 buffers.
   [INFO RSZ-0040] Inserted 966 buffers.
   [INFO RSZ-0051] Resized 33293 instances: 11194 up, 0 up match, 3614 down, 18485 VT
   [INFO RSZ-0032] Inserted 4382 hold buffers.

and of release 1.4's, where the setup repair reports no violation and no count, and its table
starts and ends on the same figures::

   [INFO CTS-0018]     Created 630 clock buffers.
           0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   31.410 |        0.0 |      0 | taker_ready
       final |       0 |       0 |        0 |      0 |     0 |    +0.0% |   31.410 |        0.0 |      0 | u_match.slot_a_squashed$_SDFFE_PP0P_/D
   [INFO RSZ-0032] Inserted 3967 hold buffers.

Each SLVT cell of the routed base was traced back to the stage since which it has been SLVT:

==============================  ===========  ===========
SLVT since                      release 1.3  release 1.4
==============================  ===========  ===========
synthesis                       1,983        2,808
global placement                2,397        5,314
port buffers, repair_design     7            588
placement setup repair          3,304        11,022
clock tree stage                2,140        98
global route stage              2,360        1,846
routed base                     12,191       21,676
==============================  ===========  ===========

By kind, release 1.4 ends with 3,281 more SLVT inverters than release 1.3, 3,135 more SLVT HB,
2,216 more SLVT logic gates and 922 more SLVT buffers. Of the 664 port buffers (``HB1xp67``,
SLVT when inserted), 532 are still SLVT at the end, against 5 in release 1.3.

Why release 1.4's tree stage had nothing to repair is inference. Its tree came out with 630
``clk`` buffers and 23.8 ps skew, against 771 and 36.9 ps in release 1.3, on a different
placement. Probe P4 below supports the rest of the reading. Given endpoints under a wider margin,
the same stage on release 1.4's placement turned much of the SLVT back to LVT.

Where the cells come from
-------------------------

Release 1.4 against release 1.3, by step, without the spares:

=====================================  ======  =========  ===========================
step                                   cells   area um2   SLVT at the end, from here
=====================================  ======  =========  ===========================
synthesis and scan swap                +354    +33.2      +825
global placement                       +619    +125.7     +2,917
port buffers and repair_design         +34     +3.6       +581
placement setup repair                 +735    -9.7       +7,718
clock tree stage                       -116    -34.5      -2,042
global route stage                     +353    +8.6       -514
total                                  +1,979  +126.9     +9,485
=====================================  ======  =========  ===========================

Global placement's timing-driven buffering accounts for nearly all of the extra area, because the
+33.2 um2 of synthesis and the -34.5 um2 of the tree stage cancel. It runs before the spares,
the port-net dont_touch and every other placement change of this revision. The step saw the new
netlist and, apart from the dont_touch on the six reset bypass cells, the flow of release 1.3.
That the netlist causes it is inference. Its last timing-driven pass saw a worst slack of -388 ps
against -156 ps, and synthesis estimated the clock missed by 85 ps against 63 ps. It inserted
1,035 more HB and 419 fewer inverters than in release 1.3.

Placement's setup repair gives 735 cells but 9.7 um2 less area. It removed a net 16 cells in
release 1.4 and 751 in release 1.3. That count moves by hundreds of cells whenever the input
changes. Probes P1 and P3 each changed one thing and moved it by -329 and +569 cells. In release
1.4 the tree stage added 138 fewer clock buffers and 408 fewer hold buffers. The route stage's setup repair
removed 342 buffers and inserted 233 in release 1.3, but none in release 1.4. Hold repair does
not explain the growth. Release 1.4 inserted 6,610 hold buffers over both stages, against 6,982.
The higher HB count at the end (11,003 against 10,033) comes from placement.

The repair steps' own counts, from the stage logs:

=================================  =========  =======  ========  =======  ======  ============
step, release                      endpoints  removed  inserted  resized  of VT   hold buffers
=================================  =========  =======  ========  =======  ======  ============
placement setup repair, 1.3        266        5,602    4,547     13,924   8,724   0
placement setup repair, 1.4        583        5,870    4,787     14,651   8,301   0
tree stage setup repair, 1.3       3          1,337    966       33,293   18,485  12
tree stage setup repair, 1.4       0          0        0         0        0       19
tree stage hold repair, 1.3        0          0        0         3        0       4,382
tree stage hold repair, 1.4        0          0        0         10       0       3,967
route stage setup repair, 1.3      6          342      233       9,945    4,372   95
route stage setup repair, 1.4      6          0        0         10,917   5,283   69
route stage hold repair, 1.3       0          0        0         7        0       2,493
route stage hold repair, 1.4       0          0        0         103      0       2,555
=================================  =========  =======  ========  =======  ======  ============

``buffer_ports`` inserted 353 input and 311 output buffers (``HB1xp67``, SLVT) in both. Placement's
``repair_design`` resized 129 cells and inserted 70 buffers in release 1.3, and 164 and 103 in
release 1.4. The hold columns of the setup repairs count the hold buffers that they insert
themselves.

Probes
------

Each probe ran one stage once, on a scratch copy of commit 518a433's scripts with one change,
from the release run's database of the stage before. None was carried further, and none is
part of the flow.

=====  ==========================================  ==========  =======  ===============  ========
probe  change                                      stage       cells    SLVT             area
=====  ==========================================  ==========  =======  ===============  ========
none   release run                                 placement   98,077   23,601 (24.06%)  12,543.2
P1     port nets left free of dont_touch           placement   97,748   24,086 (24.64%)  12,509.9
P3     no spares                                   placement   98,646   25,667 (26.02%)  12,579.7
none   release run                                 tree        102,712  23,691 (23.07%)  12,946.8
P0     none                                        tree        102,712  23,691 (23.07%)  12,946.8
P2     dont_touch cleared on the 768 port nets     tree        102,712  23,691 (23.07%)  12,946.6
P4     setup margin 40 ps instead of 30            tree        102,384  14,795 (14.45%)  12,869.1
=====  ==========================================  ==========  =======  ===============  ========

P0 wrote the release run's ``8_clock_tree.def`` again, with the same SHA-256, so the stage gives
the same result on a rerun. P2 found the 768 port nets still dont_touch in the placed database,
and clearing them changed nothing in the setup repair. In P4 the stage started with 5 endpoints
under the margin. The repair's table again ended with no change kept, but a last resizing step
of the repair then lowered the SLVT count by 8,896. It left 77.7 um2 less area and +40.8 ps
worst setup slack after the stage, against +18.7 ps in the release run, with 3,944 hold
buffers.

The port-net dont_touch and the spares are each worth a few hundred cells at placement in one
run, which is within the spread of that repair. Neither explains the SLVT share.

What the next revision could try
--------------------------------

In these runs the share after layout followed whether the setup repair after the tree had
endpoints under its margin, which no setting of ours controls directly. The next revision could recover threshold on paths with slack
explicitly, with OpenROAD's ``repair_timing -recover_power`` at the tree or the route stage, or
give the tree stage a setup margin above what placement leaves (P4). Neither was taken through
routing or sign-off here. The extra area is global placement's timing-driven buffering on the
new netlist. A comparison of the two netlists' worst paths before placement would be the place
to start.

Not checked
-----------

- The late variant was not compared stage by stage.
- The tree and route stages were split by their logs and by DEF, not by checkpoints inside them.
- Each probe ran once, through its own stage only. None was routed or signed off, and their
  figures are our reports.
- Why release 1.4's tree has fewer buffers and less skew, and why global placement chose LVT
  in release 1.4 and SLVT in release 1.3 for its new buffers, were not looked into.
- Cells were matched by instance name. A cell that a repair rebuilt under a new name counts as
  removed and inserted.
- ``scripts/stage_cells.tcl`` was seen to fail (exit 1) on a missing file, on a file that is
  not a database and on a database with no standard cell.
