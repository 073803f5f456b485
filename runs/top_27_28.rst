.. ===========================================================================
.. top_27_28.rst : make signoff through both levels, lane chain trial
.. ===========================================================================

####################################################################
part-17, top-27, top-28 and part-18: make signoff and the lane chain
####################################################################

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

3 The spine without the lane chain (top-28)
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

4 The partition with the lane chain (part-18)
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
