.. ===========================================================================
.. top_01_03_placement.rst : top-level placements
.. ===========================================================================

######################################
top-01 to top-03: top-level placements
######################################

1 What was run
==============

The top was synthesized with the partition as a black box, floorplanned with
the placed partition's abstract and placed with timing repair at SS, on 5 or
6 threads (synthesis 20 s, floorplan 1.2 minutes, placement 3 minutes).

2 Results
=========

The three runs are compared below.

=============================== ============== ============== ==============
Figure                          top-01         top-02         top-03
=============================== ============== ============== ==============
abstract clock insertion        1.7 ns         0              0
partition scan order            0 to 7         0 to 7         0-3, 7-4
WNS / TNS placed, SS (ps)       +10.0 / 0      -10.6 / -10.6  +0.9 / 0
hold SS / FF (ps)               +38.5 / +12.9  +18.9 / -2.8   +18.9 / -2.8
worst path                      merge credits  scan_out[0]    pop to credits
=============================== ============== ============== ==============

In top-03 the paths across the partition boundary have the slack below, at
SS with ideal clocks and placement parasitics.

=============================================== ===========
Path                                            Slack
=============================================== ===========
head status (valid) to the select registers     128.6 ps
head status (eoc) to the select registers       118.6 ps
popped data to the lane registers               211.8 ps
head_pop register to the partition pin          208.3 ps
=============================================== ===========

The die is 301.10 x 316.71 um with a 11.99 um spine and 1.35 um channels
between partitions. There are 14,521 placed cells (SLVT 8.4%), 288 select
registers in a 40 um region at mid-spine, 8 scan chains of 253 to 256 cells
and 56 lockup latches between partitions. ``check-floorplan-top`` reports no
miss.

3 Diagnosis and fixes
=====================

* top-01: the abstract's clock insertion of 1.7 ns put the head outputs at
  -1.6 ns, so the cross-boundary paths showed no real figure. Fixed in the
  abstract (see part-03).
* top-02: the worst path ran from ``u_part_7`` at the north-east corner to
  ``scan_out`` at the south edge, across the die. The RTL now threads each
  chain north through the west column and south through the east column,
  so the chain ends at ``u_part_4`` beside the scan pins.
* top-03 meets timing at placement. Its worst path runs from a merge's
  ``head_pop`` register into the same merge's credit counter (+0.9 ps). Hold
  is not repaired before the tree.

4 Not checked
=============

Clock tree, routing and the IR drop of the mesh. pdngen removed 43 vias a
strap between M2 and M7 (PDN-0195), which is not yet understood.
