.. ===========================================================================
.. top_07_route.rst : the top through its tree and global route
.. ===========================================================================

##############################################
top-07: the top through its tree to the router
##############################################

1 What was run
==============

``make route-top`` on 8 threads from synthesis, with the floorplan of run
top-06, the die brought within 6% of square (review finding G1), the
control region dropped (G5), the routed abstract of run part-08 with its
corridor band as a keep-out, and the global route stopped after four
overflow iterations. The flow's route stage was stopped after 55 minutes in
its first repair on global-route wires (``repair_design``), which had not
reported any progress. A scratch copy of the route stage without the
repairs then ran the detailed router on the same database, on 8 threads,
to see whether the overflow left by the global route can be routed.

2 Results
=========

The figures after each stage are listed below, at SS unless stated.

=============================== ================================================
Stage                           Result
=============================== ================================================
floorplan                       302.2 x 319.1 um, channels 1.35 and 7.83 um,
                                M7 reserve of 20 stripes, 20.3%
placement                       setup -22.4 ps (TNS -50.2 ps), hold +41.0 ps
clock tree                      setup +1.5 ps, hold +33.3 ps (FF +14.8 ps);
                                clk_core 402.0 ps insertion, 35.8 ps skew at
                                the top's registers, partition pins 172.0 to
                                179.7 ps
global route, 4 iterations      overflow 16,071; setup -228.0 ps (TNS
                                -21,440 ps), hold +3.3 ps (FF -17.8 ps)
detailed route, scratch         40,325 violations after the first pass,
                                23,837 and 23,052 after the next two, then
                                stopped
=============================== ================================================

The top's floorplan check passes with no miss. Through the hierarchy, with
the top's placement parasitics after the tree and the routed partition, the
clock arrives at 405.2 ps with 42.7 ps of skew at SS, and flat timing reads
+1.2 ps of setup at SS in func and -6.3 ps of hold at FF in shift.

3 Diagnosis
===========

* Setup fell from +1.5 ps after the tree to -228 ps on the global route's
  wires. A second session on the same database, global route repeated,
  read the failing paths: every one of the 40 worst clk_core endpoints is a
  lane register at the end of the lane chain (-228 ps at
  ``u_merge_0.lane1_q[25]``). On the worst path the lane select register
  beside row 0 drives its row's AND-OR gates through one INVx1, which takes
  249 ps on the global route's wires, before the chain adds its own delay
  up the spine. Upsizing that driver is the work of the repair pass that
  did not finish. A register-bridge group of eight scan-in pins misses by
  up to 47 ps under its 909 ps bound.
* The first repair on global-route wires took longer than the session
  allowed, and the detailed router, given the unrepaired database, stalled
  at about 23,000 violations. The violations were not read by type or
  place, so whether they follow the remaining overflow of 16,071 is not
  known.
* Next: move the row cells ahead of the scan stitching (G4), so that chain
  links stop crossing the band's cut, and give the partition's band
  keep-out only the partition's own M6 wires in it rather than the whole
  band, which took the trial overflow from 8,804 to 11,105 (run top-06).
  Then route again and judge the detailed route before the repairs.
