.. ===========================================================================
.. top_27_28.rst : make signoff through both levels, lane chain trial
.. ===========================================================================

######################################################################
part-17, top-27 and top-28 to part-20: make signoff and the lane chain
######################################################################

1 What was run
==============

``make signoff SIGNOFF_FLAGS=--record`` started at 23:57 in a clean clone of
commit 775761c, in the build folder of part-16, at the pinned thread
counts (six for the partition, eight for the top). The partition's stage
inputs differed from part-16's only in the scan stitch script (commit
e675018), so its placement ran again. It wrote the same database, whose
earlier date the flow now keeps (commit b898bd3), and no later stage of
the partition ran. The top was built from synthesis to GDS with every
commit up to 775761c: the narrower link strips, the deeper scan stitch
and a detailed route of twelve passes. The partition's sign-off ran
beside the top's build, and the own checks beside the top's sign-off.

2 Partition (part-17)
=====================

The partition's sign-off, the first with the feed points of the 5.4 um
link strips (commit e6c0a66), gave SIGNOFF PASS with 27 checks. Its
files are part-15's, so every figure but the drop equals part-15's.

.. code-block:: text

   place SS  setup WNS     -0.2 ps  TNS       -0.2 ps  hold WNS     20.0 ps
   3_place.odb unchanged, its earlier date kept
   PASS  ir           2 of 2 items passed, 585 s
   SIGNOFF PASS sdu_part: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The drop is 0.318% on VDD and 0.281% on VSS, against 0.4%. The lock
check was not applicable, since the clone had no locked limits beside it,
and the record check wrote the run's figures to ``runs/signoff.csv``
instead of comparing them.

3 Top (top-27)
==============

The top went from synthesis to GDS in 2 h 26 min. Its stages up to the
global route equal top-26's, line for line, and the detailed route ran
twelve passes (commit b898bd3) in place of top-25's three.

.. code-block:: text

   place SS  setup WNS    -10.5 ps  TNS      -19.5 ps  hold WNS     17.6 ps
   cts clk_core SS  insertion  468.9 ps  skew  63.2 ps  sinks  2608  budget 595 / 30 ps
   Total          3040738        623004           20.49%            14 / 16 / 4715
   route_repair SS  setup WNS     34.0 ps  TNS        0.0 ps  hold WNS     22.8 ps
   route: detailed routing ended with 786 violations, kept for sign-off
   final clk_core SS  insertion  602.0 ps  skew  95.4 ps  sinks  2608  budget 595 / 30 ps
   final SS  setup WNS    -70.5 ps  TNS     -623.8 ps  hold WNS     28.4 ps
   final FF  setup WNS    206.2 ps  TNS        0.0 ps  hold WNS     -0.5 ps

The router's violations after each pass were 20,929, 8,884, 8,385, 2,977,
2,071, 1,647, 1,363, 1,211, 1,147, 1,046, 897 and 786. The fourth pass
took two thirds of what the third left, as in top-10, and the last passes
took 10 to 15 minutes each.

The top's sign-off gave SIGNOFF OPEN with 22 checks passed: every
check that failed stands on the pending list. Crossings, which failed in
top-25 on a chain that ended on a synchronizer's first stage, now passes,
and so do ir (VDD 1.196%, VSS 1.483% against 1.6%) and levels. The drc
check ran the deck on 205 of the die's 1,023 windows. The table compares
the main figures with top-25.

.. code-block:: text

   PASS  crossings    10 of 10 items passed, 34 s
   OPEN  slack        27 of 30 items passed, 258 s
   OPEN  routing      4 of 36 items passed, 651 s
   OPEN  drc          3 of 12 items passed, 2741 s
   SIGNOFF OPEN sdu_top (not signed off): 22 passed; open: routing, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

=============================== ========== ==========
Figure                          top-25     top-27
=============================== ========== ==========
Router passes                   3          12
Router violations at the end    8,428      786
Setup at SS, final              -100.0 ps  -70.5 ps
Endpoints over, setup           14         25
Hold at FF, final               -11.4 ps   -0.5 ps
Pins over the slew limit, SS    263        270
Clock pin slew at TT            135.0 ps   155.8 ps
LVS shorts                      254        30
Cells, routed                   18,695     18,494
=============================== ========== ==========

Every setup miss runs from a lane pick copy (``g_pick``) through its row's
AND-OR to a lane register, the path that the review of the lane chain's
move found critical (I1). The one hold miss is a pick copy's scan input.
Both cell counts are the Vt check's count of the final netlist. For
top-25 it was taken in this session from its final netlist, since its
recorded 14,775 came from a later placement (section 6). The slew misses stand on
register bus row and pick registers in the spine, and the 30 shorts, one
of them between VDD and VSS, on the router's violations there. Of the
768 violations that sign-off's routing check reads, 744 lie in the spine
and its corridors and none within 8 um of the west or east die edge,
where top-25 had 735 beside the link pins.

The own checks ran on the final netlists and layouts of top-27 and
part-17 (part-15's files), and the reset check on their synthesized
netlists.

======================== ======== ==============================================================
Check                    Verdict  Figure
======================== ======== ==============================================================
scan shift, both levels  pass     8 chains a level; the top's through all eight partitions in 3,564 to 3,578 shift cycles
reset, both levels       pass     no control output unknown in the 400 cycles after reset (Icarus)
SLVT share               pass     partition 13.2% of 23,649 cells, top 17.6% of 18,494 (limit 28%)
floorplan, both levels   pass     utilization, keep-outs, pin sides, macros and chains (0 misses)
flat timing              fail     setup -71.63 ps at SS in func, hold -0.48 ps at FF in both modes
clock hierarchy          fail     clk_core at SS: insertion 494.3 to 601.4 ps (target 595), skew 107.1 ps (target 100)
idle power ratio         pass     14.3% (idle 9.491 mW, load 66.510 mW, standard cells at TT, target 15%)
rules, partition         fail     55 of 125 clock trunk nets off M5-M6 beyond pin access; padding clean
rules, top               fail     88 of 225 clock trunk nets off M6-M7 beyond pin access; padding and M7 reserve clean
IR sum                   pass     VDD 0.318% + 1.196% = 1.514%, VSS 0.281% + 1.483% = 1.764% (limit 2% each)
======================== ======== ==============================================================

In ``make signoff`` the rule report stopped at the partition's failure
and the top's report did not run, since both were one make target. The
top's report was run by hand on the same layout, and each level's report
is now a step of its own (commit 6b6b687). Through the hierarchy the
partitions' sinks lie at 494.3 to 575.2 ps and the top's registers at
505.4 to 601.4 ps, whose tree had 63.2 ps of skew at the tree stage, so
the top's own registers are again the late end.

4 The spine without the lane chain (top-28)
===========================================

A sixth design review put a change to a reader who had no part in it:
the lane chain leaves the spine and passes through the partitions of each
column, each partition ORing its picked popped data into the chain
(design review, I1 to I8). To see what the spine would carry then, top-28
read top-26's tree database, whose global route equals top-27's (4,715),
removed the 2,733 cells of the sixteen lane row modules and the 537
buffers that were then left without a load, and ran the route stage's
global route with its settings at four threads. The head_data nets, the
chain nets and the pick copies' nets to the rows then have no load and are
not routed. The nets that the change adds are not modelled: eight picks a
partition to its pins, and 768 lane wires from the north edges of the two
north partitions into the north band.

.. code-block:: text

   trial: 2733 row module cells removed
   trial: 537 unloaded buffers removed
   Total          3040738        306749           10.09%             5 /  2 / 130

The table compares the two global routes.

=============================== ========== ==========
Figure                          top-26     top-28
=============================== ========== ==========
Global route overflow           4,715      130
of it on M6                     3,050      52
of it on M7                     715        47
Routing demand                  623,004    306,749
M7 usage                        35.96%     8.28%
Row 2's corridors (report)      2,193      3
=============================== ========== ==========

Half of the top's routing demand is the lane chain and its head_data
wires, and without them the global route is all but clean. The 47
overflows left in the report lie mostly at the west end of the select
region (41). The review's estimate of about 360 to 380 nets a row in
the spine after the change agrees with this. The change itself moves 384
feedthrough wires into each partition, whose head strip has 229 free M5
tracks (I6), so the partition's route is the next thing to judge.

5 The partition with the lane chain (part-18)
=============================================

Part-18 tried the partition's side of the change in a scratch checkout of
commit ad5810b, which was not landed. The popped data of each region
feeds a new lane stage with the 32 pick copies on one clock gate and the
lane AND-OR, the check beat included. The head_data outputs gave way to
``head_pick[7:0]``, ``lane_in[383:0]`` on the south edge and
``lane_out[383:0]`` on the north edge, each lane_out pin at the x of its
lane_in pin, on M5 tracks 0.072 um clear of the straps. The lanes of
regions 2 and 3 took 192 of the head strip's 232 free M5 tracks. The
channel between the queue stacks has only 169 free tracks, so regions 0
and 1 were tried twice: packed into the channel with 23 lanes over the
stacks' edges, and spread over both stacks and the channel. The delays of
the new ports were trial values (a 130 ps feedthrough, 250 ps from the
popped-data register to the pin). Placement ran at six threads, and a
global route with the route stage's layers, on the placed database
without a clock tree.

The table compares it with part-17's placement, routed globally in the
same way.

=============================== ========== ========== ==========
Figure                          part-17    channel    spread
=============================== ========== ========== ==========
Cells at placement, no taps     19,902     21,183     21,288
Cell area at placement (um2)    2,879.3    2,999.0    3,038.6
Outline width (um)              139.752    141.048    141.048
Setup at placement, SS (ps)     -0.2       -12.3      -10.9
Global route overflow           0          10         7
M3 usage                        37.5%      52.0%      53.4%
M5 usage                        11.0%      30.5%      30.7%
Setup after global route (ps)   -5.8       -213.4     -500.2
=============================== ========== ========== ==========

Every setup miss at placement is a lane_in to lane_out path, where the
input buffer, the AND-OR, a repair buffer and the wire exceed the trial's
102.7 ps after uncertainty. The whole overflow lies in one band at y =
40.5 to 41.6 um across the queue channel, the south edge of the north
queue stack, where two thirds of the lane gates sit beside the popped data
at y = 20 to 40 um and their lane_out wires cross with the queues' own pin
nets. The global router's detours around that band made the setup figures
after it: register bus answer nets of 23 to 28 um routed over 243 to 304
um. Regions 2 and 3 fit the head strip without overflow.

The partition can carry the change only with a wider queue channel or
with the lane gates of regions 0 and 1 moved out of that band, and its
feedthrough needs lane_in without an input buffer (review, I7). Not run:
the tree, the route stage's repair and detailed route, the views, the
top, the bench and sign-off. The floorplan check fails on the new pins,
which it allows only on the west and east edges, and the top does not yet
build against this partition.

6 A correction to top-25's own checks
=====================================

Top-25's record gave its scan shift through the top and its Vt share
(19.2% of 14,775 cells) as figures of its final netlists. Its checks were
started by hand without ``CHECK_STAGE=6_final``, so both read
``3_place.v`` and the scan definition of the top's build folder, which a
placement of commit e675018 had rewritten there minutes before, to see
the deeper scan stitch. Those two rows stand for that placement, not for
top-25. Top-25's final netlist has 18,695 cells with an SLVT share of
17.2%, counted in this session. Its scan shift cannot be repeated, since
its scan definition was overwritten, and the run on its final netlist
against the later definition fails on the chain order, as it must. The
top-25 record and the README now say so. Top-27 ran both checks on its
final netlists through ``make signoff``, which sets the stage.

7 The partition with the lane chain, second round (part-19)
===========================================================

Part-19 acted on part-18's two causes in the same scratch checkout, not
landed. Trial A leaves lane_in without an input buffer, by marking its
nets dont_touch around the port buffering only, and moves the lanes of
regions 0 and 1 off the queue channel onto the 164 free M5 tracks over
the two queue stacks and the 28 nearest west of them. Trial B is A with
the queue channel widened from 17 to 23 um, which widens the outline to
147.096 um.

=============================== ========== ========== ==========
Figure                          part-18    A          B
=============================== ========== ========== ==========
Cells at placement, no taps     21,288     20,907     20,951
Input buffers                   542        158        158
Setup at placement, SS (ps)     -10.9      -1.1       -6.6
Global route overflow           7          0          0
M3 usage                        53.4%      50.4%      46.6%
M5 usage                        30.7%      31.4%      28.9%
Setup after global route (ps)   -500.2     -382.1     -175.4
=============================== ========== ========== ==========

The partition's global route is now clean, and its placement all but
meets timing. After the global route, register bus reads of 14 to 77 um
half perimeter route over 241 to 270 um. The lane gates fill the rows
between the queue SRAMs and push the converter's setting registers north
into the channel, while the register read logic sits west of the north
west queue SRAM, so their nets cross that SRAM on M6, its only horizontal
layer there (129 nets against 55 in part-17's layout). A placement region
for the converter's settings and the read logic, or lane gates kept out
from under that stack, is the next step. Not run: the tree, detailed
route, the views, the top and sign-off.

8 A region for the register block (part-20)
===========================================

Part-20 is trial A of part-19 with a placement region for the
converter's 361 setting registers, the 28 read-data registers and the
logic that only they read (1,606 cells, 306 um2), at x = 64.6 to 81.2 um
and y = 19.4 to 50.5 um between the deskew stacks and the west queue
stack, where a query of trial A found the read logic's sources. The group
is removed before the port buffering, as at the top.

=============================== ========== ==========
Figure                          part-19 A  part-20
=============================== ========== ==========
Cells at placement, no taps     20,907     20,866
Setup at placement, SS (ps)     -1.1       -8.9
Global route overflow           0          16
Setup after global route (ps)   -382.1     -67.9
Register read data, after GR    -382.1     +133.2
Lane in to lane out, after GR   -39.8      -67.9
Popped data to lane out         -9.8       -43.2
Pick copy to lane out           -31.3      -51.1
=============================== ========== ==========

The register reads are short again (67 M6 nets over the north west queue
SRAM, 129 in trial A), and every failure after the global route is a lane
or head status path. The region covers the rows under the 28 lanes west
of the queue stacks, so 62 of the 192 lane gates of regions 0 and 1 moved
to y = 0 to 20 um, and the global route overflows 16 in eleven small spots
at the queue stacks' corners. The region should end west of those lanes.
Not run: the tree, detailed route, the views, the top and sign-off.
