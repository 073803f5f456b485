.. ===========================================================================
.. top_08_route.rst : the top routed to GDS and its first sign-off
.. ===========================================================================

####################################################
top-08: the top routed to GDS and its first sign-off
####################################################

1 What was run
==============

Three short trials on the database of run top-07 found why its route stage
did not finish and where its detailed route stalled. The fixes then went
into ``make final-top`` (8 threads), which rebuilt the top from synthesis,
routed it to GDS with violations left, and was followed by a whole
``signoff run`` of the top (4 jobs) and the project's hierarchy checks. The
partition was rebuilt first because the flow library changed. Its final
DEF is identical to that of run part-08, so its sign-off stands.

2 Trials on the database of run top-07
======================================

Repair without the incremental router. The first repair on global-route
wires had run 55 minutes without a move in run top-07. On the same
database, with the global route repeated and no incremental routing,
``repair_design`` took 30 s and ``repair_timing`` 11 s::

   probe_rd SS  setup WNS   -153.8 ps  TNS    -5366.1 ps
   probe_rt SS  setup WNS    -41.5 ps  TNS     -310.2 ps

The top's route stage therefore routes in full after each round of
repairs (``route_incremental 0``), which takes about two minutes.

Detailed route of the repaired database. Three passes of the detailed
router left 45,045 and 27,255 violations after the first two (8 and 12
minutes). Binned by height, 12,349 of the 26,360 violations after the
second pass lay between y = 70 and 90 um, at the top of the first row of
partitions. The placed DEF showed why: about 600 row-0 cells of the lane
chain and register bus stood in 25 um of spine there, because the row
move clamped every cell into its row and global placement had left them
near the select band. The head data of the whole row ran up the spine to
them.

Global-route trials. Four overflow iterations, M7 adjustment 0.05, on
4 threads, each on a fresh placement:

============================================================ ==========
Placement and abstract                                       Overflow
============================================================ ==========
run top-07 (cells clamped into their row)                    15,778
cells at the height of their partition pins, moved before    10,289
the scan stitch
as above, band keep-out cut to the partition's 44 M6 wires   8,303
as above, 20 overflow iterations                             18,725
============================================================ ==========

More iterations still made the route worse, so the stage keeps four.

3 Results of the flow
=====================

The figures after each stage are listed below, at SS unless stated.

=============================== ================================================
Stage                           Result
=============================== ================================================
placement                       setup +10.1 ps, hold +41.0 ps (run top-07:
                                -22.4 ps)
clock tree                      setup +1.8 ps, hold +32.7 ps (FF +14.9 ps);
                                clk_core 404.8 ps, 39.5 ps skew at the top's
                                registers
global route                    overflow 7,939 (run top-07: 16,071); setup
                                -265.2 ps
repair and full reroute         setup -101.0 ps (TNS -1,853 ps), hold
                                +24.7 ps (FF +10.2 ps)
detailed route, 11 passes       21,064, 7,648, 7,813, 3,400, 2,359, 1,820,
                                1,578, 1,490, 1,389, 1,302, 1,124 violations
final, extracted                setup -225.9 ps (TNS -25,600 ps), hold
                                +34.6 ps (FF +8.7 ps); no wire in a routing
                                blockage
=============================== ================================================

Of the 1,124 violations that the detailed route left, 828 lie between
y = 150 and 160 um, in the select region (288 registers and 1,322 cells of
logic in about 68 x 6 um), where the lane chains and the head status cross
the band. Most are shorts and end-of-line keep-outs on M2 to M4 and on M6
and M7 beside the spine.

Every clk_core path that fails is a lane chain path into a lane register.
The worst starts at the lane select register of row 0, whose inverter
(INVx1) drives 32 fF of wire in 208 ps with a 501 ps slew, and then passes
the four AO221x1 gates of the chain with 70 um of wire between rows. The
global route after the repair took about 100 ps from these paths, since
they were repaired on the wires of the first route. Two trials of the
route stage on the same database repaired setup with a margin: with 60 ps
five clk_core endpoints still failed after the reroute (-22.5 ps), with
120 ps none did. The flow now repairs the top with the 120 ps margin (run
top-09).

4 Sign-off
==========

``signoff run signoff/sdu_top.toml`` reported the verdicts below. Structure,
crossings, equiv and rtl first failed on the configuration (unlisted lockup
latches and crossings, and the 64 partition scan inputs that the stitch
rewires). With the entries added after this run, structure and crossings
pass, and so does equiv (``--only`` runs).

============ ======= =========================================================
Check        Verdict Main figure or failing item
============ ======= =========================================================
slack        fail    setup -225.9 ps at SS in func, 306 of 6,039 endpoints;
                     hold met
electrical   fail    546 pins over the 0.32 ns slew limit at SS (worst
                     0.86 ns at the lane chain gates of row 0), one over
                     capacitance
clocks       fail    clock pin slew 60.5 ps against 60 ps at TT, 6 pins
routing      fail    the detailed route's violations, near the select band
                     at the spine
lvs          fail    76 shorts, from the same violations
ir           fail    VDD 2.59%, VSS 1.69% against 1.6% at the top, worst in
                     the spine (18.1 mV)
drc          fail    11 rules on 199 of 992 windows: 17,280 V6 spacing
                     markers in the via stacks of the top's grid, 3,726 M4
                     width markers on the register files' supply pins, and
                     spacing markers of the route's violations at the select
                     band
levels       fail    no run of the partition had judged this partition GDS
record       error   runs/signoff.csv has no row for the top yet
pass         --      lock, size, design, grid, placement, macros, bench,
                     parasitics, corners, coverage, mutants, constrained,
                     exceptions, sdc, power, gatesim, goals
============ ======= =========================================================

Three mutants survived in the mutant check, which passed its bars (7 in
the output root clock gate's test pin, 24 in the deskew read wake-up and 95
in the route queue's bypass).

5 Own checks on the routed hierarchy
====================================

Flat timing through the eight routed partitions (``make check-flat-timing``)
reads setup -226.9 ps at SS in func, the same lane chain paths, and hold
-12.1 ps at SS and -12.5 ps at FF in shift, inside ``u_part_6`` on a
clk_link to clk_core synchronizer input, because clk_link reaches the
partition pins up to 21.5 ps earlier than clk_core. The clock reaches the
core sinks in 457.9 to 504.3 ps at SS, a skew of 46.4 ps over 21,540 sinks
(targets 595 ps and 100 ps). The rule report finds no missing padding and
no wire in the M7 reserve, and 27 top clock trunk nets with wire off M6-M7
beyond pin access. The IR sum per rail is 2.87% (VDD) and 2.03% (VSS)
against 2%, almost all of it the top's. On the final netlists of both
levels the standard cells draw 25.7 mW in the idle run and 72.8 mW in the
workload run at TT, a ratio of 35.4% against 15%.

6 Not done
==========

The top's IR drop, DRC, clock pin slew and trunk layers were not worked on
in this run. The spine's rows are fed only where the two M7 straps in the
spine cross their M2 rails (the grid script connects M2 to M7 and has no
M5 straps), which leaves up to 10 um of rail to each cell. The sign-off
names a wider cut pitch for the grid's via arrays as the fix of the V6
markers. The M4 width markers lie on the M4 supply pins of the kit's
register files (0.096 um tall, four times the minimum width), which the
check takes as the layout of the black boxes inside each partition. The
partition's own runs did not report them, and why the two levels judge
the same shapes differently was not found. The top's clk_link tree is
not balanced to clk_core at the partition pins.
