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

3 Final stage and sign-off
==========================

The final stage and the whole sign-off of the top then ran in the same
clone (commit a88ac74), on the routed database with its violations and on
the views and GDS of run part-11, the signed-off partition, which had
replaced part-10's in that build (same LEF). The pending list was that of
commit f9edf53.

.. code-block:: text

   final clk_core SS  partition pins  271.4 to  277.7 ps (skew   6.3, budget 330 / 30 ps)
   final SS  setup WNS   -167.5 ps  TNS    -1616.3 ps  hold WNS      7.4 ps
   final FF  setup WNS    203.0 ps  TNS        0.0 ps  hold WNS    -20.9 ps
   final: 160 clock trunk nets, 87 with wire off M6-M7 beyond 0.5 um a pin

Sign-off gives SIGNOFF FAIL with 19 checks passed (bench, gatesim,
mutants, coverage, power, equiv, rtl, grid, placement, macros, constrained
among them).

============ ======== ==================================================================
Check        Verdict  Main figure
============ ======== ==================================================================
slack        open     setup -167.5 ps at SS, 62 endpoints, hold -20.9 ps at FF, 93 endpoints
electrical   open     449 slew pins at SS, worst 0.593 ns
clocks       fail     clock pin slew 69.1 ps at TT on 16 pins (limit 60 ps)
ir           open     VDD 1.74%, VSS 1.72% (limit 1.6%, 4.80% and 8.00% in top-10)
routing      open     the route's 4,625 violations
lvs          open     100 shorts, one of them VDD to VSS
drc          open     4,700 M4 width markers on the register-file pins, route markers
crossings    fail     the core reset entry matched no crossing
sdc          fail     scan_in func budget 0.454 ns, at least 0.4545 ns
levels       fail     the partition is signed off, so the pending row must go
record       fail     figures differ from top-10's, as expected of a run without --record
============ ======== ==================================================================

The worst setup path starts at the merge's marker flag in the select band,
runs to the lane chain's south end and up all four rows (0.2 ns of wire to
the south row alone). The marker now joins lane 0 after the last row
(commit 09133cb). The crossing entry and the SDC's half period were fixed
and checked again on this layout with ``signoff run --only crossings,sdc``
(section 4). The dense mesh brought the drop to within 0.14 points of the
top's share.

The project's own checks then ran on the final layouts, with the
partition of run part-12 (the same RTL as part-11, with the sized delay
chains) where they read netlists, and with part-11's sign-off report for
the drop sum.

================== ============================================================ =======
Check              Figure                                                       Verdict
================== ============================================================ =======
power ratio        idle 11.20 mW, load 65.70 mW, 17.0% (at most 15%)            fail
IR sum             VDD 0.275% + 1.740% = 2.015%, VSS 0.320% + 1.719% = 2.039%   fail
clock hierarchy    clk_core insertion 626.0 ps, skew 127.3 ps at SS             fail
                   (partition sinks 520.8 to 590.7 ps, top registers 498.7 to
                   626.0 ps)
flat timing        func setup -168.7 ps at SS, hold -21.5 ps at FF, shift       fail
                   hold -35.1 ps at SS (-21.5 ps at FF with the partition's
                   shift exception, see below)
scan flush         8 top chains through the eight partitions, 0 failures        pass
SLVT share         17.6% of 17,742 top cells                                    pass
rule report        68 top clock trunk nets off M6-M7, no padding or reserve     fail
                   violation
================== ============================================================ =======

The top registers' branches were balanced to part-10's views at the tree
stage, where their skew read 88.7 ps. On the routed wires it is 127.3 ps,
which was not analysed further. The shift-mode hold misses of flat timing lie on the first
stage of the partitions' Gray synchronizers (clk_link to clk_core). The
partition's SDC excepts these D pins from hold in shift mode, where the
flip-flops take SI, but the flat check times the hierarchy with the top's
SDC alone, which cannot name pins inside the partition. The flat check now
sets the partition's exception on the partitions' flip-flops in shift mode.
Run again on the same netlists in shift mode, it reads +6.3 ps of hold at
SS and -21.5 ps at FF, on the top's register file paths that sign-off
reports too. Of the idle power, 4.42 mW lies in the
partitions' clock tree cells (the ungated register branch 1.01 mW, the
delay chains 0.93 mW, of which about 0.65 mW in the chains' remaining
BUFx12f links), 2.68 mW in the partitions' flip-flops, 1.27 mW in the top's
flip-flops (1.14 mW in 822 clocked at the full rate) and 1.13 mW in the
top's clock tree.

4 Next
======

The global-route trials of the top-12 record traced the spine's overflow to
the nets that pass through it and to the partitions' M6 straps over the
corridor, which kept those nets from reaching M7. The partition grid was
changed for that, and the top is to be routed on the rebuilt partition.
