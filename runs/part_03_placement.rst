.. ===========================================================================
.. part_03_placement.rst : partition placement at three links
.. ===========================================================================

###########################################
part-03: partition placement at three links
###########################################

1 What was run
==============

``make place-part abstract-part`` with ``LINKS`` = 3 from the package
default, on 6 threads. Synthesis took about 1 minute, the floorplan 0.5 and
placement with repair about 4.

2 Results
=========

The main figures are given below.

=================================== ===========================================
Figure                              Value
=================================== ===========================================
cells at synthesis                  20,584 (4,382 um2 with the 7 SRAMs)
placed cells, taps aside            19,721, and 2,360 taps
core, die                           137.38 x 67.77 um, 139.54 x 69.93 um
aspect ratio                        2.03:1
utilization                         50.0% at the floorplan, 50.2% placed
WNS / TNS before repair             -48.5 / -258.3 ps
WNS / TNS placed, SS                -0.1 / -0.1 ps
setup WNS placed, FF                53.5 ps
hold SS / FF, not repaired          -7.2 / -10.6 ps
SLVT share                          11.6% (``scripts/vt_share.py``)
scan chains                         8 x 404 to 406 cells, 8 lockup latches
padded masters                      273
=================================== ===========================================

``make check-floorplan-part`` reports no miss (utilization, halos, pin edges,
macro orientation, chains, layers, taps, padding).

3 Diagnosis
===========

The stack of two 128x64 SRAMs (67.2 um) fixes the core height. At 50%
utilization the area then fixes the width, so the outline is 2.03:1 against
the requested 2.2:1. Widening it to 2.2:1 would drop utilization to 46%,
against the 50% target, so the utilization target was kept. The worst
remaining path at SS ends in the converter.

The abstract written from this database first carried a clock insertion of
1.7 ns, taken from the unbuffered gated branches. The top read the head
outputs at -1.6 ns, so the select and pop paths were not really timed (run
top-01). The placed abstract now sets the insertion to 0, which matches the
top's ideal clocks at this stage.
