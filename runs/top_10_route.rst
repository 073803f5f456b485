.. ===========================================================================
.. top_10_route.rst : the top with lane pick copies and a new grid feed
.. ===========================================================================

############################################################
top-10: the top with lane pick copies and bumps at the spine
############################################################

1 What was run
==============

``make route-top`` and ``make final-top`` on 8 threads rebuilt the top from
synthesis at commit 65986e9 (RTL and flow of cf41e20). Against run top-09
it changed the RTL, the grid and the floorplan:

* Each lane pick of the merges is registered four times, one copy for
  every 12 bits of its row, and the copies are moved beside their row
  (the worst path of top-09 spent 400 ps between one pick register and the
  48 gates of its row).
* The M2 to M7 stacks of the grid are built with a 78 nm cut pitch (V6
  spacing, 17,280 markers in top-08).
* The M9 straps are shifted so that a column of VDD bumps lies on the
  spine's west edge and one of VSS bumps on its east edge, and the bump
  generator picks that phase.
* The select band is 8.64 um instead of 6.48 um (channel 9.99 um, die
  302.2 x 321.3 um) and the select region is placed at 40% density.
* The detailed route stops after 15 passes.

The partition is that of run part-08. Its final stage ran again after the
flow library changed, with an identical database, and the GDS is now
written without timestamps. A whole partition sign-off on that GDS gave
SIGNOFF OPEN with 28 checks passed and electrical open, as in part-08.
A whole ``signoff run --record`` of the top (12 jobs) followed, from a
worktree of commit 3f2724c so that later commits could not reach it, and
the hierarchy checks ran on both final databases.

2 Trials
========

Spine straps. The top-08 drop lay in the spine, whose 12 um rails met one
M7 strap of each net. A first floorplan with three narrow M7 straps in the
spine raised the global route's overflow from about 9,300 to 13,270. Its
grid was then rebuilt on the same clock tree database and routed globally
with fewer straps, and a scratch drop analysis (OpenROAD, default input
activity, bumps as sources) was run on the same databases. The probe's
figures are for comparison only. Its old grid read 5.72% and 3.44% where
sign-off read 2.59% and 1.69% (run top-08).

======================================== ========== ============ ============
Spine straps (M7)                        Overflow   Probe VDD    Probe VSS
======================================== ========== ============ ============
top-08 grid and bumps, top-09 placement  --         5.72%        3.44%
none, bumps at the spine                 9,301      2.55%        2.31%
one VDD and one VSS of 0.16 um           10,430     1.37%        1.82%
one VDD and one VSS of 0.288 um          11,788     --           --
one VDD and two VSS of 0.288 um          13,270     --           --
======================================== ========== ============ ============

Each strap's stacks at every rail block the spine's M3 to M6 tracks, so
the run kept the bump columns and no spine straps.

Lane pick copies. With the copies the placed setup went from +10.4 to
+65.7 ps at SS. On global-route wires the worst path still starts at a
pick copy, through an INVx1 with twelve loads (233 ps), four AO221 gates
and the row-to-row wires, and the copy's clock arrives 83 ps after that of
the lane register that captures::

   u_merge_0.g_pick[0].lane0_q[4]  clock 482.9 ps   QN 113.9 ps
   _09955_ INVx1, 12 loads, 28.4 fF               233.5 ps
   four AO221x1 gates and their wires             534.6 ps
   u_merge_0.lane0_q[5]            clock 400.1 ps   slack -98.0 ps

3 Results
=========

The figures after each stage are listed below, at SS unless stated, with
those of run top-09 beside them.

=============================== ========================= =========================
Stage                           top-09                    top-10
=============================== ========================= =========================
placement                       setup +10.4 ps            setup +65.7 ps
clock tree                      setup +4.8 ps             setup +6.2 ps
global route                    overflow 7,763; setup     overflow 9,949; setup
                                -102.5 ps                 -98.0 ps
repair and full reroute         setup -44.3 ps            setup -49.5 ps
detailed route                  511 after 21 passes       1,716 after 15 passes
final, extracted                setup -175.0 ps, hold     setup -127.7 ps, hold
                                -9.0 ps at FF             +4.2 ps at FF
=============================== ========================= =========================

The detailed route converged more slowly than in top-09 (2,570 against
1,066 after eleven passes). The report after the eleventh pass places
1,273 of its 2,570 violations in the spine at y = 60 to 100 um, where row
0 meets row 1, and 1,034 at the select band (y = 140 to 180 um). Most are
shorts (1,065) and end-of-line keep-outs (784). The spine at the first two
rows now also holds 64 pick copies a row. The top's own register skew grew
to 91.4 ps at SS (76.3 ps in top-09).

4 Sign-off
==========

The whole sign-off of the top gave SIGNOFF FAIL with 21 checks passed.
Two checks failed only because their pending rows are no longer needed
(clocks, record), and these rows are removed. The verdicts are listed
below.

============ ======= =========================================================
Check        Verdict Main figure or failing item
============ ======= =========================================================
slack        open    setup -127.7 ps at SS in func, 151 of 6,551 endpoints
                     (TNS -5.71 ns), worst from a pick copy of ``u_merge_0``
                     into its lane register; hold met in both modes at
                     every corner
electrical   open    381 pins over the 0.32 ns slew limit at SS, worst
                     0.531 ns
clocks       fail    every clock item passes; the pending row for clock pin
                     slew is no longer needed
ir           open    VDD 4.80%, VSS 8.00% against 1.6%, worst at the
                     partitions (total power 410 mW)
routing      open    the router's 1,716 violations
lvs          open    105 shorts, one of them between VDD and VSS
drc          open    4,597 M4 width markers on the register-file macros' M4
                     supply pins, about 180 spacing, bend and via markers on
                     the route's violations in the spine; the grid's V6
                     spacing markers are gone (17,280 in top-08)
levels       open    the partition's whole run says SIGNOFF OPEN
record       fail    runs/signoff.csv now has the top's row, so the pending
                     row is removed
pass         --      lock, size, structure, design, bench, crossings,
                     placement, equiv, coverage, grid, macros, gatesim,
                     parasitics, power, corners, constrained, exceptions,
                     sdc, rtl, mutants
============ ======= =========================================================

The drop is not comparable with that of run top-08. Top-08's analysis
drew 9.5 mW, the top's own cells only, and this one draws 410 mW, the
partitions' power included. A scratch analysis of the clock tree database
with 50 mW at each partition gave the same figures (4.79% and 8.02%), so
its variants show where the drop lies. M8 and M9 straps at their maximum
width of 2.0 um gave 4.27% and 5.32%, half the resistance of M8, M9 and V8
3.59% and 5.51%, and half that of M7, V6 and V7 4.44% and 7.18%. Most of
the drop is in the upper mesh between the bumps and the partitions, and
1.6% needs a much denser M8 and M9 mesh than 2 x 1.6 um in every 25 um.

Several of the slack check's failing endpoints are SI pins of the
register-clock flip-flops at the head of each top chain, reached from
``scan_in`` in func mode (-108.7 ps). Their input delay is referred to the
core clock's arrival, and the func mode's bound of one core period from
clk_core to clk_reg then counts that latency. In func mode these pins are
not selected (``scan_en`` at 0). A trial with a func-mode setup false path
from ``scan_in`` to clk_reg (``signoff run --only``, same layout) left 143
of 6,543 endpoints missing (TNS -4.86 ns) and the same worst path, but the
constrained check then found those crossings without a bound. The paths
need a bound that does not count the reference clock's latency instead,
and the SDC is unchanged.

Own checks on the final databases: flat timing setup -128.8 ps at SS in
func, hold -2.5 ps at SS and -10.9 ps at FF in shift, inside ``u_part_4``
on a clk_link to clk_core synchronizer input (the core clock reaches the
partition pins up to 21 ps after the link clock at FF); the core clock
through the hierarchy 524.3 ps of insertion and 61.6 ps of skew at SS
(targets 595 and 100 ps); 43 top clock trunk nets leave M6-M7 beyond pin
access, with no padding or reserve violation; SLVT 17.8% of 17,020 cells.
The idle power ratio was not measured on these netlists.

5 Not done
==========

The route ECO stage was not used: a trial on run top-09 kept its setup
and left 4,228 router violations (commit 3f2724c). One TIELOx1
drives 332 AO221 inputs of the row-0 chain modules (the chain's constant
inputs), and 234 of the slew pins of that trial were its loads. The
top's placement repair now gives each load a tie cell of its own
(``repair_tie_fanout``). On a placed database of the gated RTL this
inserted 332 tie cells and took the placement's slew violations from 324
to 29. It has not been through a route. The spine at
rows 0 and 1 and the select band need room before another route, since
the router's violations are there.
