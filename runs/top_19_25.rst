.. ===========================================================================
.. top_19_25.rst : band regions for the top's own logic
.. ===========================================================================

##############################################################
top-19 to top-25: keeping the top's own logic out of the spine
##############################################################

1 Cause
=======

Run top-18 placed about 2,500 to 3,600 cells in each row of the spine.
Beside the lane chains and the row modules, a count of its tree-stage
database found there the top's output stage (608 lane and route_data
registers and 771 hold buffers in row 3), the register port (130 of its
registers in row 0), the counters of the top's register block (about 1,400
cells in rows 0 and 1) and the merges' second beat stage with its crossing
and check registers (about 200 registers in row 2). None of these serves a
row of partitions, and the specification puts the output stage in the
north band and the register port in the south band, where global
placement had not kept them. Their local wires take the spine's M2 and
M3, which the lane chains need, and their nets to the bands cross rows.

2 Trials
========

Each trial ran from the floorplan to the route stage's global route on
the routed views of part-15, with synthesis and the partition's views
held (``make -o``), at four threads (top-19 at eight). Each change is a
placement region in ``flow/sdu_top/floorplan.tcl`` with a group of the
registers and the logic that only they read, which the repair stage
removes, as for the select region.

========= ============================================================
Run       Regions beside the select region
========= ============================================================
top-19    output stage in the north band, register port in the south
          band, the top's counters in the select band on both sides of
          the select
top-20    output stage north, register port and the top's counters south
top-21    output stage north, register port south
top-22    as top-21, and the merges' later beat stages and crossing
          registers in the select region, which grows from 68.7 to
          136.2 um
top-23    top-22 at eight threads, to sign-off (stopped at the tree stage)
top-24    top-23 with each clock gate moved to the middle of its
          registers (stopped at the tree stage)
========= ============================================================

The table gives the main figures against top-18.

============================== ======== ======== ======== ======== ========
Figure                         top-18   top-19   top-20   top-21   top-22
============================== ======== ======== ======== ======== ========
Setup after placement, SS      +69.5    -36.9    -44.4    +8.8     -2.5
Setup after the tree, SS       +112.2   +34.0    +91.1    +93.0    +20.6
Skew over the top's sinks, SS  72.0     59.6     77.2     66.3     178.5
Hold buffers, tree stage       2,719    2,310    2,589    2,230    3,218
Global route overflow          4,942    46,392   5,764    3,994    2,930
of it on M6                    3,244    17,509   3,419    2,694    1,866
Setup at the global route, SS  -59.0    -188.5   +30.8    -2.0     -136.3
Setup after its repair, SS     +62.9    --       --       +41.0    +15.9
============================== ======== ======== ======== ======== ========

Times are in ps. The overflow by row of partitions, from the congestion
report, shows where each change acted.

========= ======== ======== ============ ======== ========
Run       Row 0    Row 1    Select band  Row 2    Row 3
========= ======== ======== ============ ======== ========
top-18    315      1,274    165          2,885    142
top-20    397      2,352    453          2,342    47
top-21    280      450      159          2,870    19
top-22    149      1,049    85           1,304    24
========= ======== ======== ============ ======== ========

In top-19 the counters spread along both sides of the select band, 110 um
each way, and their wires to the register port and the merges ran over
the partitions, where only M7 is free: the overflow rose tenfold, most of
it over rows 1 and 2 beside the spine. In the south band (top-20) they drew
their wires to the merges through rows 0 and 1. Left free (top-21), they
stay in the spine of rows 0 and 1 as in top-18, while the output stage
and the register port leave rows 3 and 0: row 1's overflow falls from
1,274 to 450 and row 3's from 142 to 19. Row 2 keeps its 2,870.

Top-22 moves the merges' later beat stages into the select region and
halves row 2's overflow, but its tree is worse. The top's register block
has one access clock gate for 94 registers, and with the larger select
region that gate was placed at x = 225.9 um, 70 um east of its registers
in the spine, and its branch reached them at 468.8 to 587.2 ps. The tree's
skew over the top's sinks rose to 178.5 ps, the tree stage inserted a
thousand more hold buffers, and setup after global placement fell to
-364.8 ps. Top-24 moved every clock gate more than 5 um outside its
registers' bounding box to the middle of it (12 gates, up to 164.6 um),
which did not mend the branch (185.1 ps). Both changes were taken out
again (commit b05f9c0), and top-21's regions stand (commit 7d15da4).

The detailed route of top-21 ran one pass at four threads and left 20,821
violations (23,775 in top-18's first pass) before it was stopped for
top-23.

3 Top-25
========

Top-25 is the top of commit b05f9c0 (the regions of top-21) at the pinned
eight threads, on part-15's routed views, with the detailed route cut to
three passes in the run's checkout, as in top-18, so that it reaches its
sign-off within the day.

4 What is left in the spine
===========================

A count of the nets that cross the middle of each row in top-21's tree
database, each named by the registers and pins that it reaches through
buffers and unnamed logic, gives the following.

============================== ======== ========
Nets crossing the row's middle Row 1    Row 2
============================== ======== ========
lane chains                    447      450
register bus                   158      128
lane picks                     68       47
head status and pops           64       72
top register block             38       2
scan                           24       18
output stage                   2        36
other                          28       55
total                          829      808
============================== ======== ========

The lane chains hold their 384 bits and the buffered pieces of them. The
register bus is the largest share that the RTL could shrink: one copy of
the request (53 wires) and of the answer (33 wires) crosses each row, and
the partitions' own ``cfg_`` pins lie across the middle of their inner
edge. Row 2's spine also keeps 2,224 cells, 646 of them unnamed logic of
the merges and 299 hold buffers.
