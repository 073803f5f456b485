.. ===========================================================================
.. part_29_31_top_35_38.rst : repaired merge age and timeout release
.. ===========================================================================

########################################################################
part-29 to part-31 and top-35 to top-38: the age and timeout repairs
########################################################################

1 What was run
==============

The merge's age flag and the aligner's timeout release were repaired in
the RTL (commits db2e1ea and 618fc1e), so both levels were built again
from synthesis by ``make signoff`` in a new build folder, at the pinned
thread counts (six for the partition, eight for the top). The machine of
part-28 had been replaced, and no earlier database was reused.

======== =============================================================== =====================================
Run      Change against the run before                                   Reached
======== =============================================================== =====================================
part-29  repaired RTL (commit db2e1ea), flow of part-28                  detailed route, stopped at 4 markers
top-35   the same RTL, on part-29's placed abstract                      placement, -383.7 ps at SS
part-30  clock port nets routed with the default rule (commit 9616017)   ECO and Vt swap, sign-off OPEN
top-36   the age flag from one subtraction (commit 618fc1e)              route, sign-off OPEN
part-31  hold repaired after the last route by slower flavours           Vt swap, sign-off OPEN
top-37   route ECO on top-36's route, bumps half a pitch apart           ECO and swap, trial sign-off FAIL
top-38   Vt swap stage on top-36's route, bumps half a pitch apart       Vt swap, sign-off OPEN
======== =============================================================== =====================================

2 Partition route stopped at four markers (part-29)
===================================================

The detailed route of part-29 reached four violations in its fifth pass
and kept them through its twenty-first. All four are M4 spacing markers at
the east edge, between the clock port nets and the cfg pins on the next
tracks:

.. code-block:: text

   violation type: Metal Spacing
     srcs: net:cfg_done net:clk_link
     bbox = (139.6210, 35.3520) - (139.7520, 35.3760) on Layer M4
   violation type: Metal Spacing
     srcs: net:cfg_rdata[24] net:clk_core
     bbox = (139.6210, 34.8240) - (139.7520, 34.8480) on Layer M4

The pins of ``clk_core`` (y 34.848 um) and ``cfg_wdata[1]`` (y 34.896 um)
lie on neighbouring M4 tracks, and the clock port nets carry the tree's
double-spacing rule (CTS_NDR_0 and CTS_NDR_21). A clock port's net only
joins its pin to the port buffer beside it, so from commit 9616017 the
route stage takes the rule off these nets. The stage would have stopped
with an error after its last pass, so the run was ended in its
twenty-first pass and the route stage ran again from the tree database
(part-30).

3 Merge age path at the top (top-35)
====================================

The first repair computed the age of the next crossing from a second
subtraction on the incremented current crossing. The top's placement on
part-29's placed abstract read a path of 1,237 ps into ``u_merge_2``'s
``aged_q``:

.. code-block:: text

   u_merge_2.current_q[7]  -> 21 cells ->  u_merge_2.aged_q$_SDFF_PP0_/D
   place SS  setup WNS   -383.7 ps  TNS     -440.7 ps  hold WNS     17.4 ps

The next crossing is one crossing younger than the current one, so its
flag is a second comparison on the same age: above AGE_LIMIT + 1 and at
most half an orbit. Both forms agree for every crossing and current
crossing at ten limits (a script over all 3,564 x 3,564 pairs, not kept),
and the twelve bench runs pass. The placement then met setup:

.. code-block:: text

   place SS  setup WNS      2.2 ps  TNS        0.0 ps  hold WNS     17.9 ps

4 Partition route, ECO and Vt swap (part-30)
============================================

The route stage ran again from part-29's clock tree database with the
clock port nets on the default rule, and its detailed route ended clean.
The ECO repaired on the extracted wires, routed the partition again in
full and the Vt swap followed, as in part-28. The stage lines, SS and FF:

.. code-block:: text

   route_global SS  setup WNS   -153.4 ps  TNS    -2392.5 ps  hold WNS     22.8 ps
   route_repair SS  setup WNS    -73.1 ps  TNS     -554.6 ps  hold WNS     16.2 ps
   eco routed   SS  setup WNS   -129.9 ps  TNS     -974.7 ps  hold WNS     21.3 ps
   eco repair   SS  setup WNS    -30.5 ps  TNS     -471.8 ps  hold WNS     21.3 ps
   eco final    SS  setup WNS    -50.4 ps  TNS     -836.8 ps  hold WNS     17.6 ps
   eco final    FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS     -4.0 ps
   swap final   SS  setup WNS    -31.7 ps  TNS     -777.2 ps  hold WNS     17.6 ps
   swap final   FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS     -4.0 ps

As on part-25 and part-28, the ECO's full route took back about 20 ps of
what its repair gained on the lane feedthroughs, and the full route left
seven scan inputs of the deskew read registers 4.0 ps short of hold at FF,
which the session no longer repaired. The final stage read a core skew of
48.1 ps and an insertion delay of 300.7 ps at SS.

5 Partition sign-off (part-30)
==============================

``signoff run signoff/sdu_part.toml -j 4 --record`` ran twice on the final
database, the second time after the feed points had been written again
from the current floorplans (section 12). Both ended the same way:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 805 s
   SIGNOFF OPEN sdu_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Slack stands open on its pending row: setup -31.7 ps at SS on 68 of 437
output endpoints, all lane feedthroughs, and -7.9 ps on one register read
path; hold -4.0 ps at FF on seven scan inputs in both modes. The IR drop
at SS is 0.3946% (VDD, 2.49 mV at a 128x64 SRAM) and 0.3246% (VSS) against
the 0.4% share; with the earlier feed points it was 0.356% and 0.313%.
Power is 45.77 mW, and the recorded figures are in ``runs/signoff.csv``.

6 Top route and sign-off (top-36)
=================================

The top was routed on part-30's routed views; the detailed route ended
with no violation after a global route with an overflow of 362. The final
stage:

.. code-block:: text

   final clk_core SS  insertion  489.8 ps  skew  66.4 ps  sinks  2508  budget 595 / 30 ps
   final clk_core SS  partition pins  180.1 to  188.8 ps (skew   8.7, budget 330 / 30 ps)
   final SS  setup WNS    104.9 ps  TNS        0.0 ps  hold WNS     34.8 ps
   final FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps

Sign-off (``-j 4 --record``) ended OPEN with 25 checks passed: slack
passes in both modes, and ir, drc, electrical and levels (the partition's
open slack) stand on their rows. IR read 1.5214% on VDD (9.58 mV at the
clock buffer ``clkbuf_3_1__f_u_merge_3.lane_clk`` in the north band) and
1.7652% on VSS (11.1 mV at ``u_part_4``). Electrical found 36 pins over
Liberty's 0.32 ns transition at SS in both modes, worst
``scan_lockup_3_exit/Q`` at 0.3767 ns and
``u_merge_3.u_check_gate.u_icg/ENA`` at 0.3755 ns. The DRC again reported
only M4.W.3 markers, 5,737 this time, all inside the register-file macro
outlines of the eight partitions (an ad-hoc script against part-30's
macro boxes moved by each instance's origin and orientation, not kept).

7 The top's IR drop and the bump grid
=====================================

The top's model draws each partition's current at one node near its
centre (x 69.8 um in the west column, 232.5 um in the east). With the
committed bumps, the VDD columns ran from x = 44.85 um and the rows from
y = 25 um, and the VSS columns from x = 7.35 um, 12 um east of the VDD
ones modulo the pitch, with the rows from y = 50 um. That left the
north-west without a VDD bump within about 45 um and the south-east
without a VSS bump as near, and the east partitions' nodes 25 um from a
VSS bump. The requirements' plan asks for grids offset by half a pitch.

Trial analyses (``signoff run`` with ``--only ir`` on top-36's final
database and a trial configuration that only named another bump file, not
kept) moved the two grids on the existing M9 straps, without a layout
change. The worst points, VDD and VSS:

===== ============================================ ============== ==============
Trial Grids (first bump centre, um)                VDD            VSS
===== ============================================ ============== ==============
A     VDD (49.85, 35.785), VSS (27.35, 10.785);    1.4106%        1.6108%
      pads may overhang the die's west edge
C     VSS column on the spine (152.35, 10.785),    1.2737%        1.61%
      VDD (29.85, 35.785)
F     VSS row 140.785 um, columns from 27.35 um    1.7156%        1.5924%
B     VSS (52.35, 40.785), VDD (29.85, 15.785)     1.5559%        1.5419%
D     VSS (52.35, 40.785), VDD (24.85, 15.785)     1.5438%        1.5419%
I     VSS (47.35, 40.785), VDD (24.85, 15.785)     1.5438%        1.5629%
K     VSS (47.35, 35.785), VDD (24.85, 10.785)     1.1487%        1.5238%
H     VSS (52.35, 35.785), VDD (24.85, 10.785)     1.1487%        1.5198%
===== ============================================ ============== ==============

In trials A, C and F the VSS worst point was the top's register clock
buffer ``clkbuf_1_0_0_u_top_regs.clk_count`` at (145.8, 141.21 um), on the
spine's west edge, at 10.1 mV, with the cells 2 to 5 um around it at 2 to
5 mV. Along its rail the drop rose from 4.5 mV at x = 151.2 um, where the
spine's VSS rails meet their only M7 strap on the spine's centre line, to
10.1 mV at 145.5 um (trial A). A bump 19 to 28 um away left it at 10.0 to
10.1 mV; a VSS bump over the spine 8.5 um from it (H) brought it to
9.57 mV. Trial H is the grid of the new rule in ``scripts/feed_points.py``
(VSS columns from the VSS strap nearest the spine's centre line, a VDD row
through the die's centre height, pads wholly on the die), which also puts
a seventh VDD row at y = 310.785 um under the north band, where the VDD
worst point of every other trial lay. The committed bump file was
written again by that rule from top-36's floorplan.

8 Hold after the last route (part-31)
=====================================

The ECO repairs hold before its full route, and part-30's full route left
seven scan inputs of the deskew read registers 4.0 ps short of hold at FF
in both modes, which no later stage judged. Two repairs after that route
were tried on part-30's ECO database.

A second ECO round that repairs hold alone, on the full route's extracted
wires with a margin of 3 ps, added 13 hold buffers in its shift-mode
session and none in its functional one, and routed the 26 nets that they
changed again. The incremental detailed route read 280, 210 and 187
violations in its first three passes, mostly M2 spacing beside kept wires,
and then stopped with DRT-0206 (``lane_out[65]`` not connected after its
pin access was rebuilt), so the round and its code were dropped.

The Vt swap stage, which follows the last route and changes no wire, now
repairs hold too: on each path under 3 ps at FF it takes the first cell
from the launching register whose output has at least 25 ps of setup
slack one flavour slower, and reads the routed parasitics again after
each pass, since a swap drops those of the cell's nets in the session. On
part-30's ECO database (``make`` of the swap, final and routed-view
stages, part-31):

.. code-block:: text

   swap: setup pass 0, -50.4 ps at cfg_rdata[5]$_SDFF_PN0_/D, 9 swapped
   swap: hold pass 0, 13 paths under 3.0 ps, 12 cells slowed, worst hold now 2.2 ps at g_link[0].u_deskew.head_q[23]$_DFFE_PP_/SI
   swap: hold pass 1, 1 paths under 3.0 ps, 0 cells slowed, worst hold now 2.2 ps at g_link[0].u_deskew.head_q[23]$_DFFE_PP_/SI
   swap final SS  setup WNS    -31.7 ps  TNS     -777.9 ps  hold WNS     17.6 ps
   swap final FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS      2.2 ps

The twelve slowed cells are the launching registers of the paths, all
``SDFHx1`` from LVT to RVT; setup is unchanged at -31.7 ps. The last path
under 3 ps had no cell with enough setup slack to slow.

The partition's sign-off on the new final database (``-j 4 --record``):

.. code-block:: text

   pass hold/func/FF 0.002172 ns (at least 0), u_aligner.half_q[1]$_SDFFE_PP0P_/QN to g_link[0].u_deskew.head_q[23]$_DFFE_PP_/SI
   pass hold/shift/FF 0.002172 ns (at least 0), u_aligner.half_q[1]$_SDFFE_PP0P_/QN to g_link[0].u_deskew.head_q[23]$_DFFE_PP_/SI
   fail output_setup/func/SS: -0.03171 ns (at least 0), lane_in[103] to lane_out[103]; 68 of 437 endpoints miss
   SIGNOFF OPEN sdu_part (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

IR is unchanged (0.3946% and 0.3246%), and power is 45.77 mW.

9 Route ECO at the top (top-37, not kept)
=========================================

The route ECO of the flow (extraction session, repair on the extracted
wires, full route) ran on top-36's routed database with a 20% slew
margin, no setup margin and a hold margin of 4 ps, on part-30's routed
views. Its extraction read top-36's sign-off figures exactly, and its
repair cleared every slew pin:

.. code-block:: text

   eco routed SS  setup WNS    104.9 ps  TNS        0.0 ps  hold WNS     34.8 ps
   eco routed FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps
   eco routed: 36 max slew, 0 max capacitance violations
   eco repair FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      5.0 ps
   eco: 106 cells added, 23 resized, 0 removed
   eco final SS  setup WNS     83.2 ps  TNS        0.0 ps  hold WNS    -14.7 ps
   eco final FF  setup WNS    251.0 ps  TNS        0.0 ps  hold WNS    -17.1 ps
   eco final: 0 max slew, 0 max capacitance violations

The first run of this stage was lost: the ECO script was edited while its
session still read it, and the session stopped after its detailed route
with STA-0341. The second run above took 55 minutes. Its full route left
one scan input, ``credit_limit[1]`` from ``u_top_regs.beats_q[34]`` across
two clock gate branches of the register block, 17.1 ps short of hold at
FF. The swap stage (section 8) slowed the launching register twice, to
-3.8 ps, and found no other cell on the path. A second, hold-only ECO
round on that database added two hold buffers, and its incremental route
of their three nets read 161 and 158 violations in its first two passes;
it was stopped. Sign-off on the swap stage's final database (a trial
configuration that named copies of it, not kept, without ``--record``):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   fail hold/func/FF: -0.003758 ns (at least 0), u_top_regs.beats_q[34]$_SDFFE_PN0P_/QN to credit_limit[1]$_SDFFE_PN0P_/SI
   fail shorts: 1 shorts: VDD to net1014 on M6 at 116.752 164.560 um
   fail slew/func/TT: 65.313 ps (at most 60), u_merge_2.truncated_crossing_q[5]$_DFF_P_/CLK; 1 of 2612 pins over
   SIGNOFF FAIL zz_top37a (not signed off): 23 passed; failed: routing, drc, lvs, slack, clocks, record; open: levels

IR read 1.1552% (VDD) and 1.5083% (VSS) with the new bumps. The route
left a short to ``u_part_2``'s M6 VDD strap 2.6 um inside its south edge,
which the detailed router had not reported, and a clock pin over the
60 ps clock slew limit at TT, so the ECO was not kept: the top keeps
top-36's route, and its repair after the route is the Vt swap stage
alone (top-38).

10 Vt swaps after the top's route (top-38)
==========================================

The top's flow now ends with the swap stage on the route stage's own
extracted wires (the ECO script's extraction session writes them). On
top-36's routed database, with part-31's routed views:

.. code-block:: text

   swap routed SS  setup WNS    104.9 ps  TNS        0.0 ps  hold WNS     34.8 ps
   swap routed FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps
   swap: slew pass 0, 16 drivers of violating pins, 16 swapped
   swap: slew pass 1, 1 drivers of violating pins, 0 swapped
   swap hold: 0 cells slowed
   swap final FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps
   swap final: 1 max slew, 0 max capacitance violations

Sixteen drivers went to SLVT. The pin left is ``scan_lockup_3_exit/Q``
(0.324 ns against 0.32 ns), a DLLx1 that is already SLVT. The final stage
read the same clock figures as top-36: clk_core insertion 489.8 ps and
skew 66.4 ps at SS, partition pins within 8.7 ps.

The top's sign-off on the swap stage's final database, with part-31's
sign-off as its level (``signoff run signoff/sdu_top.toml -j 4 --record``,
signoff 1.6d), ended OPEN with 26 checks passed:

.. code-block:: text

   PASS  slack        30 of 30 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
           drop/VDD 1.1489 % (at most 1.6), 7.24 mV at clkbuf_3_1__f_u_merge_3.lane_clk
           drop/VSS 1.5198 % (at most 1.6), 9.57 mV at clkbuf_1_0_0_u_top_regs.clk_count
   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pins over; worst
                      scan_lockup_3_exit/Q 0.3241 ns (at most 0.32)
   OPEN  drc          3 of 4 items passed; rule/M4.W.3: 5737 markers
   OPEN  levels       sdu_part: build/signoff/sdu_part/report.json says OPEN
   figures: setup_slack_ns=0.10494 hold_slack_ns=0.00766 power_mw=371.81
   SIGNOFF OPEN sdu_top (not signed off): 26 passed; open: drc, electrical, levels

Setup at SS is 104.9 ps (func), and hold at FF 7.7 ps in both modes
(``credit_limit[6]`` to ``u_top_regs.beats_q[34]/SI``). The drc check was
tried again on this GDS and found the same 5,737 M4.W.3 markers, all in
the register-file macro outlines; every other rule item passed. The new
bumps took the top's drop from 1.5214% to 1.1489% on VDD and from 1.7652%
to 1.5198% on VSS (top-36 to top-38, same route).

11 Own checks on part-31 and top-38
===================================

Every own check of ``make signoff`` ran by make on the final databases
(``CHECK_STAGE=6_final``), with the earlier stages named old (``make -o``)
so that make did not build them again after the setup files changed.

=================== ======== =====================================================================
Check               Verdict  Figures
=================== ======== =====================================================================
scan, partition     pass     8 chains, 408 to 410 shift cycles, 0 wrong bits
scan, top           pass     8 chains through all eight partitions, 3,582 to 3,598 shift cycles
reset, both levels  pass     every control output known in the 400 cycles after reset
SLVT share          pass     partition 17.9% of 24,659 cells, top 8.6% of 16,409
floorplan, both     pass     top chain lengths 316 to 318 of its own cells
flat timing         FAIL     setup -13.58 ps at SS in func (TNS -91.44 ps) on the lane chain,
                             u_part_4's pick0 to u_merge_0.lane1_q[22]; hold +2.17 ps at FF
clock hierarchy     pass     clk_core insertion 490.8 ps and skew 68.0 ps at SS
idle power ratio    FAIL     22.3% at SS: idle 13.692 mW, load 61.277 mW (standard cells)
rules, partition    FAIL     rule a: 69 of 131 trunk nets off M5-M6 beyond pin access; b: 0 of 5,872
rules, top          FAIL     rule a: 64 of 220 trunk nets off M6-M7; b: 0; c: 0, 20 stripes, 20.3%
IR sum              pass     VDD 0.395% + 1.149% = 1.543%, VSS 0.325% + 1.520% = 1.844% of 0.63 V
=================== ======== =====================================================================

The power ratio's analysis at SS (``build/power/final/sta``) gives the
leakage of the standard cells as 0.824 mW sequential and 4.834 mW
combinational in the idle window, 5.658 mW of the 13.692 mW, and 4.893 mW
in the workload window. Without leakage the ratio would read 14.2%. The
Liberty tables, each cell's VDD leakage averaged over its listed states,
split it by flavour:

.. code-block:: text

   $ python3 scripts/leakage_by_vt.py --lib-dir build/kit/lib build/sdu_part/6_final.v:8 build/sdu_top/6_final.v
   leakage_by_vt: build/sdu_part/6_final.v x8, 24659 cells each: RVT 0.230, LVT 1.090, SLVT 4.015 mW; all RVT 0.481 mW
   leakage_by_vt: build/sdu_top/6_final.v x1, 16409 cells each: RVT 0.016, LVT 0.132, SLVT 0.124 mW; all RVT 0.039 mW
   leakage_by_vt: corner SS, in all 5.607 mW (RVT 0.246, LVT 1.222, SLVT 4.139); every cell at RVT 0.520 mW

The partitions' SLVT cells, 17.9% of their cells, carry 4.0 mW. With every
cell at RVT the estimate is 0.52 mW, and the ratio would be about 15.2%, so
no choice of flavours alone meets 15%.

A probe session on part-31's swap database (not kept) swapped every SLVT
cell whose output had at least a given setup slack at SS to LVT, read the
ECO's parasitics again and wrote the netlist for the same estimate:

.. code-block:: text

   probe before SS  setup WNS    -31.7 ps  TNS     -777.9 ps  hold WNS     17.6 ps
   probe: 4407 SLVT cells
   probe: SLVT with setup slack >= 40 ps: 2713
   probe: swapped 2713 at T=40
   probe after T=40 SS  setup WNS    -56.7 ps  TNS    -1130.1 ps  hold WNS     17.4 ps
   probe: swapped 2077 at T=80
   probe after T=80 SS  setup WNS    -31.7 ps  TNS     -780.6 ps  hold WNS     17.5 ps
   leakage_by_vt: /var/cache/oskaloosa/probe/part_T80.v x8, 24659 cells each: RVT 0.230, LVT 1.298, SLVT 2.689 mW

At 80 ps of slack the swap keeps the worst slack (TNS -780.6 against
-777.9 ps) and takes the partitions' leakage from 5.34 to 4.22 mW, about 1.1 mW, which would move the ratio
from 22.3% to about 21%. The cells left in SLVT sit on paths within 80 ps
of their limit. No layout was made with the swap.

12 Feed points in CI
====================

CI on the commit that recorded top-36 failed at its feed-point step: the
committed partition feed points had been written from a floorplan whose
top partition columns lay 0.648 um from the current ones. They were
written again by ``make feed-points`` (commit 7d11b07), and CI on a clean
clone of the next commit passed (26 steps).

13 Not done
===========

* Neither level was built by one ``make signoff`` from a clean checkout.
* The partition's setup on its lane feedthroughs stays open; no sixth
  attempt was made.
* The top's last slew pin needs a larger lockup latch, which only a
  placement change can give.
