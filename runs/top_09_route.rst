.. ===========================================================================
.. top_09_route.rst : the top routed with a setup repair margin
.. ===========================================================================

###########################################
top-09: the top routed with a repair margin
###########################################

1 What was run
==============

``make final-top`` on 8 threads with the settings that run top-08 called
for: setup repaired to a margin of 120 ps in the clock tree and route
stages, and detailed routing to end iteration 20 instead of 10. Placement and the
partition are those of run top-08. Sign-off was run on the checks that the
margin could move (``--only``), and the hierarchy checks on both routed
levels.

2 Results
=========

The figures after each stage are listed below, at SS unless stated, with
those of run top-08 beside them.

=============================== ========================= =========================
Stage                           top-08                    top-09
=============================== ========================= =========================
clock tree                      setup +1.8 ps             setup +4.8 ps
global route                    overflow 7,939; setup     overflow 7,763; setup
                                -265.2 ps                 -102.5 ps
repair and full reroute         setup -101.0 ps           setup -44.3 ps
detailed route                  1,124 after 11 passes     511 after 21 passes
final, extracted                setup -225.9 ps, hold     setup -175.0 ps, hold
                                +8.7 ps at FF             -9.0 ps at FF
=============================== ========================= =========================

The detailed route fell from 21,037 to 702 violations in 17 passes, rose
to 2,467 in the 18th and ended at 511 after the 21st, of which 466 lie at the select
region (y = 150 to 160 um). The clock's skew over the top's own registers
grew from 50.1 to 76.3 ps at SS. The margin took the failing setup
endpoints from 306 to 113 and the TNS from -25,600 to -4,895 ps, but the
worst path is still the lane chain behind the row-0 lane select register
of ``u_merge_1``. Hold now misses by 9.0 ps at FF on ten scan-input pins of
the select registers (``u_merge_3.priority_q``), where the skew grew.

3 Sign-off and own checks
=========================

``signoff run --only`` on the checks that the margin could move gave
the verdicts below. Lock, bench, mutants, gatesim, DRC, power and the
levels and record items were not run again for this layout.

============ ======= =========================================================
Check        Verdict Main figure or failing item
============ ======= =========================================================
slack        open    setup -175.0 ps at SS, 113 of 6,039 endpoints; hold
                     -9.0 ps at FF in both modes, 10 endpoints
electrical   open    443 pins over the slew limit at SS (worst 0.70 ns), one
                     over capacitance
clocks       open    clock pin slew 60.8 ps against 60 ps at TT, 9 pins
routing      open    the route's violations at the select region
lvs          open    44 shorts
ir           open    VDD 4.22%, VSS 8.13%, worst at partition instances;
                     this run had no power check before it, so its currents
                     differ from those of the whole run of top-08 (2.59% and
                     1.69%), which stays the figure
pass         --      structure, crossings, equiv, parasitics, corners
============ ======= =========================================================

Own checks on the routed levels: flat timing setup -176.1 ps at SS in
func, hold -9.4 ps at FF in func and -14.0 ps at FF in shift; the clock
reaches the core sinks in at most 518.0 ps with 60.1 ps of skew at SS
(targets 595 and 100 ps); 33 top clock trunk nets leave M6-M7 beyond pin
access, with no padding or reserve violation; SLVT 18.7% of 16,472
cells.

4 Not done
==========

The whole sign-off was not repeated for this layout, and the IR figure
of the partial run is not comparable with that of run top-08. The margin
helps but cannot close the lane chain alone: the row-0 lane select
registers and the chain's AO221 gates need stronger drivers or the chain
a shorter path, and the select region needs room, since most of the
route's violations and the new hold misses are there.
