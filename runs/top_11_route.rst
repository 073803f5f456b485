.. ===========================================================================
.. top_11_route.rst : detailed route of the gated top
.. ===========================================================================

##############################################################
top-11: detailed route of the gated top
##############################################################

1 What was run
==============

The top of run top-11 (the clean build of commit dbd6ce6, record
part_10_top_11.rst) was detail-routed from its global route and repair
with ``make route-top`` at commit a88ac74, whose top stage inputs are those
of that build, at eight threads. The partition's own builds ran beside it
at six threads.

2 Detailed route
================

The router is set to 15 passes (``route_drc_iterations`` 14) and to keep
what is left (``route_keep_violations``). The violations fell slowly after
the first passes, which took 11 to 28 minutes each.

============ ============ ============ ============ ============ ============
Pass         0            1            4            8            14
============ ============ ============ ============ ============ ============
violations   29,694       14,876       7,785        6,364        4,625
============ ============ ============ ============ ============ ============

The route ended with 4,625 violations after its 15 passes, kept for
sign-off. The final stage and the sign-off of the top were not run, because
the route ended too late for them before the work had to land.

At pass 12 the violations were mostly on M3 (1,384 shorts, 311 spacing,
316 end-of-line keep-outs) and M4 (781 end-of-line keep-outs), in the
spine. The global route had already shown the cause. Its congestion report
after repair lists 11,078 of overflow, 8,203 of it horizontal, and nearly
all of it lies at x 130 to 170 um, the spine between the two partition
columns, along every row (y 50 to 230 um). In its layer table, M6, the
only horizontal layer above M4 that the top may use in the spine, carries
7,695 of the 10,635. Run top-10
(before the gating) ended its route with 1,716 violations in the same
place.

3 Next
======

The spine must carry less horizontal wiring, or more tracks. The router's
settings cannot supply tracks that the floorplan lacks. The changes to
weigh are these: taking the row logic of the merges (lane chain, pick
copies) out of the spine, and moving the partition pins that cross it so
that fewer nets turn in it.
