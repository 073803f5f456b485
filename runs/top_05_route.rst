.. ===========================================================================
.. top_05_route.rst : the top's corridor, lane chain and second route
.. ===========================================================================

#############################################################
top-05: the partition corridor, the lane chain and the route
#############################################################

1 What was run
==============

The top was placed four times in this round against the placed abstract of
the partition, each time with one of the fixes below, and globally routed
in a trial session on 4 threads with four overflow iterations
(``global_route -allow_congestion``), which takes about 20 minutes. The last
placement then went through the flow's clock tree stage against the routed
abstract of run part-06, and the flow's route stage was stopped in its 23rd
of 50 overflow iterations, because the trial had shown the answer. No
detailed routing, fill or GDS of the top exists.

2 Results
=========

The trial global routes are listed below, with the nets that cross the
busiest horizontal cut of the die as counted from the placement.

============================== ============== ================ ================
Placement                      Overflow       M3 overflow      Busiest cut
============================== ============== ================ ================
top-04, full M6 obstruction    333,091        100,207          not counted
20 um corridor, cells in the   352,503        132,482          not counted
channels between partitions
no rows in the channels        483,365        199,047          1,494 nets
lane chain kept row by row,    237,714        87,135           1,184 nets
its cells beside their rows
============================== ============== ================ ================

After the clock tree of the last placement, setup WNS is +2.8 ps at SS and
hold +29.7 ps at SS and +15.1 ps at FF, with placement parasitics. The
top's own registers arrive at 401.8 ps (skew 46.9 ps against the top's
30 ps share), the partitions' clock pins at 161.7 to 172.9 ps.

3 Diagnosis
===========

* The plan counts 618 wires at the busiest cut against 437 spine tracks and
  about 400 more that the corridors open on M7. Flattened, the merge's lane
  AND-OR became a balanced OR over all eight partitions, whose inputs ran the
  length of the spine, and 1,494 nets crossed the cut. Kept as one row
  module a row (``sdu_lane_row``) with its cells moved beside their row, the
  chain halves the overflow, but 1,184 nets still cross the cut.
* The remaining crossers are the register bus broadcast (``cfg_wdata`` and
  ``cfg_addr`` to six partitions on one net), buffered nets of the select
  and stage registers, and the eight scan chain exits, whose lockup latches
  stand in the north band while they feed ``u_part_0`` at the south end.
* The router spills the excess next to the innermost M7 reserve stripes (x
  110 to 120 um and 180 to 190 um), where every layer is blocked, so the
  overflow there has no capacity behind it.
* 773 top cells had been placed in the 1.35 um channels between partitions,
  where only M7 reaches them. The channels now keep no rows.

4 Next
======

Register the register bus once a row and hand it from row to row, place the
scan exit latches beside ``u_part_0``, and count the crossers of each cut
again before the next route. None of this was tried in this round.
