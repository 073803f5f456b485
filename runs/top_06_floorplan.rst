.. ===========================================================================
.. top_06_floorplan.rst : register bus rows, select band and corridor band
.. ===========================================================================

##########################################################
top-06: register bus rows, select band and corridor band
##########################################################

1 What was run
==============

Eleven placements of the top, each followed by a trial global route on 4
threads with four overflow iterations (``global_route -allow_congestion
-congestion_iterations 4``, M7 layer adjustment 0.05 unless stated), which
takes about five minutes. Each placement added one change to the one before
and was judged by its overflow, the nets crossing each horizontal cut and
the congestion report. Three of them were also routed with twenty
iterations. The placements used the placed abstracts of runs part-08 and of
two partition trials with a 34 um corridor that were not kept.

2 Results
=========

The trial global routes are listed below, newest last.

====== ============================================= =================== ========
Trial  Change                                        Overflow, 4 iter.   20 iter.
====== ============================================= =================== ========
top-05 select in the spine, 15 um corridor           237,714 (adj. 0.25) --
x1     register bus registered once a row            116,624 (adj. 0.25) --
x2     select logic held with the select registers   117,667 (adj. 0.25) --
x2     M7 layer adjustment 0.05                      90,121              --
x3     23 um corridor (part-08)                      90,527              404,754
x4     select band, lane selects beside their rows   40,977              220,075
x5     two lane chains meeting in the band           73,810              --
x5     the same, lane registers held in the band     122,024             --
x6     one M6 strap pair in four in the corridor     40,571              --
x7     control units in the south band               40,663              --
x8     34 um corridor (trial partition)              37,921              --
x10    34 um corridor, corridor band 8 um            23,165              --
x9     34 um corridor, no band in the abstract       7,644               --
x11    23 um corridor, no band in the abstract       8,804               50,447
x11    the same, band as top-level blockages         11,105              --
====== ============================================= =================== ========

The changes of x1, x2, x4, x7 and x11 with its band as top-level blockages
were kept. x5 and x6 were dropped, and the 34 um corridor of x8 to x10 was a
trial of the partition that was not built further.

3 Diagnosis
===========

* The register bus broadcast and its read data to the bridge crossed the
  spine's lower cuts up to 192 wires wide. Registered once a row it is one
  copy at each cut, and the overflow halved (x1).
* The select region in the 12 um spine held its registers only, and the
  placer kept every other cell out of a region, so the select's logic piled
  up at both ends of it. The busiest cut (1,388 nets by bounding box) lay at
  the region's north end. In a 10 um select band across the spine, between
  the second and third rows of partitions, the select's logic has room in
  both directions, and the overflow halved again (x4).
* Neither a wider corridor nor thinner straps in it changed the overflow
  (x3, x6, x8). The congestion report showed why. Its worst edges were
  vertical edges with no capacity in every column of the corridor, at the
  height of each partition's open band, where the abstract blocks M6 for
  the partition's clock and control pins. With that band as an obstruction
  of the macro, the global router gave the corridor beside it no M7 track.
  Without it the overflow fell to 7,644 and 8,804 (x9, x11), and with the
  band as routing blockages of the top instead of macro obstructions, to
  11,105. The partition's abstract now lists the band in a keep-out file
  beside its LEF, and the top's route stage blocks it on every instance.
* More overflow iterations made every placement worse (x3, x4, x11): the
  router spread wires over the partitions' blocked layers. The top's route
  stage therefore stops after four iterations and leaves the remaining
  overflow to the detailed router.
* Two lane chains meeting in the band (x5) took the lane data from the band
  to the north band beside the chain from the north row, and held in the
  band, their output registers sent 384 wires north through the same rows.
  The single chain was kept.
