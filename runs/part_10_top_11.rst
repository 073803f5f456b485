.. ===========================================================================
.. part_10_top_11.rst : first make signoff of the gated RTL
.. ===========================================================================

##############################################################
part-10 and top-11: the gated RTL from a clean checkout
##############################################################

1 What was run
==============

``make signoff`` was started from a clean clone with an empty build folder,
so that both levels would be built from the RTL with clock gating (commit
efa2e33 and later). The first four starts (commits f5d9bdb, 2361a5e,
d301bc2 and 5f9d4fb) were ended on faults that the run or a trial of its
next stage showed, each fixed in a commit of its own before the next start.
The fifth start (commit dbd6ce6) built the partition through its route and
stopped in the partition's route ECO. That stage was changed (commit
dad48ec) and run again on the same routed database by ``make final-part
abstract-routed-part`` with the build folder of the clean run. The partition
was then signed off whole with ``--record`` (4 jobs). The top was built
through its clock tree, global route and repair on that partition's views. Its
detailed route, final stage and sign-off were not run, because its detailed
route takes about three hours. Both levels ran at their pinned thread counts
(6 and 8).

2 Faults found by the clean run
===============================

The stages and checks below stopped or failed, in this order.

============================ ============================================ ============================================
Stage                        What was seen                                Fix
============================ ============================================ ============================================
partition clock tree         setup -142.7 ps from rst_core_n into the     the deskew's clock request uses the reset
                             pipeline root gate's enable through the      register ``reset_open_q`` (commit 2361a5e)
                             deskew's ``rd_wake``, -4.6 ps into a read
                             gate
partition clock tree         -51 ps from rst_core_n into the link-side    the synchronizer takes the same register
                             core reset synchronizer (crossing bound
                             counted the core tree's latency)
partition clock tree         insertion 300 ps at SS against 265 ps,       ``sdu_clock_gate`` uses ICGx4 (292.6 ps)
                             ICGx2 gates driving 54 ps slews
top floorplan                the gated netlist widened the partition to   bump file regenerated, M8 and M9 meshed at
                             140.0 um and the die to 303.9 um, so the     5 um a rail (commit d301bc2)
                             committed bump file no longer matched
top placement                scan stitch stopped on a segment of first    lending searches all groups (commit 5f9d4fb)
                             synchronizer stages only
top clock tree               CTS-0056 on the bus rows' gated nets, whose  the trunk procedure returns one string
                             escaped brackets Tcl list quoting wrapped    (commit dbd6ce6)
partition route ECO          331 violations after ten passes, the stage   full detailed route after the ECO's repairs
                             stopped                                      (commit dad48ec)
partition sign-off           crossings: the link-side core reset now      crossing entry names the register
                             starts at a register, which no entry named
============================ ============================================ ============================================

The ECO's repair on the extracted route fixed the one failing setup path
(-21.7 ps on the register read path, +6.5 ps estimated) and all five slew
pins. Its detailed route kept the unchanged nets' wires under guides from a
new global route, and the router met them with spacing and short violations,
mostly on clock nets. The stage now removes every signal wire of a block
that is routed again in full and routes it as the route stage does. The
partition's ``route_eco_drc_iterations`` then no longer applies, and its
setup still carries it.

3 Partition results
===================

The whole sign-off of part-10 gives SIGNOFF FAIL with 25 checks passing.
Crossings failed on the entry fixed above and passed in a run of that
check alone after the fix. Slack and electrical remain.

.. code-block:: text

   fail setup/func/SS: -0.012114 ns (at least 0), scan_in[4] to g_link[0].u_deskew.up_stub1[23]$_DFF_P_/SI;
        2 of 7055 endpoints miss
   fail hold/shift/FF: -0.009045 ns (at least 0), g_link[0].u_deskew.u_wr_gray_sync.d[0]$_SDFFE_PP0P_/QN
        to g_link[0].u_deskew.u_wr_gray_sync.stage_q[0]$_SDFF_PN0_/D; 19 of 7055 endpoints miss
   fail slew/func/SS: 6 pins over; worst _26004_/A2 0.4515 ns (at most 0.32)
   fail capacitance/func/SS: 1 pins over; worst _29737_/Y 23.18 fF (at most 23.04)

The table compares part-10 with part-08, the last partition without clock
gating.

========================== =============================== ===============================
Item                       part-08                         part-10
========================== =============================== ===============================
synthesized cells          20,487                          20,648
placed cells, SLVT share   21,906, 14.0%                   22,922, 14.2%
outline                    139.1 x 69.9 um                 140.0 x 69.9 um
setup at SS                +11.0 ps                        -12.1 ps (scan_in[4] crossing)
hold at FF                 +2.4 ps                         -9.0 ps (shift, Gray synchronizer)
slew and capacitance       3 slew pins                     6 slew pins, 1 capacitance pin
clk_core insertion (flow)  226.5 ps                        298.8 ps
clock nets in the route    237                             402
global route, DR passes    3 min, 8 passes                 16.5 min, 8 passes (route stage)
IR drop VDD / VSS          0.32% / 0.35%                   0.275% / 0.320%
power (sign-off, load)     50.0 mW                         46.2 mW
========================== =============================== ===============================

Both remaining timing misses came from the ECO's full route, which the
repair before it did not see. The route stage's own result missed only on
the register read path, and the shift-mode hold pass of the clock tree
stage had met hold. The scan input's net (BUFx4 into 38.7 fF, 380 ps slew)
and the Gray synchronizer's hold in shift mode need a repair after the full
route, or an ECO route that keeps the unchanged wires.

4 Top results
=============

The top was placed, its tree built and globally routed with the part-10
views. Against run top-10 (ungated RTL, the old mesh) the figures are these.

========================== =============================== ===============================
Item                       top-10                          top-11
========================== =============================== ===============================
die                        302.2 x 321.3 um                303.9 x 321.3 um
placement setup at SS      +65.7 ps                        +39.1 ps
clock tree setup / hold    +6.2 ps / +32.0 ps (SS)         +120.6 ps / +33.6 ps (SS)
top clk_core tree at SS    402.4 ps, skew 39.2 ps          481.7 ps, skew 89.0 ps
partition clock pins, SS   173.3 to 180.6 ps               172.8 to 176.6 ps
global route overflow      9,949                           10,635
setup after global route   -98.0 ps                        -92.6 ps
setup, hold after repair   -49.5 ps, +29.8 ps              -19.2 ps (one endpoint), +25.3 ps
========================== =============================== ===============================

The repair after the global route left one endpoint failing at SS (TNS
-19.2 ps), against a TNS of -382.6 ps after the same step in top-10. The scan inputs' crossing into the register-clock
chain heads, -108.7 ps in top-10, no longer fails since they are referred
to clk_reg in func mode. The detailed route was started and stopped in its
first pass, so no routed figure exists.

A trial drop analysis of the new mesh on the top-11 placement (scratch
OpenROAD analysis, 50 mW a partition, bumps as sources) read 1.91% (VDD)
and 1.67% (VSS), against 4.68% and 8.03% for the old mesh in the same
analysis of the top-10 clock tree database. The worst VDD node lies in the
spine at the third row, among the top's own cells. These are trial figures.
Sign-off has not judged the new mesh.

5 Idle power
============

``make check-power-ratio-dev`` ran the idle and workload bench runs on the
part-10 final netlist and the top-11 clock tree netlist with its placement
parasitics. It is a development figure, because the top is not routed.

.. code-block:: text

   idle     window 10873.0 to 14622.6 ns: standard cells 11.612 mW (SRAM macros 31.364 mW, left out)
   workload window 11755.6 to 16732.4 ns: standard cells 65.175 mW (SRAM macros 240.634 mW, left out)
   FAIL DEVELOPMENT idle 11.612 mW, load 65.175 mW, ratio 17.8% (at most 15%), TT, whole chip

The gating took the ratio from 35.4% (part-08, top-08) to 17.8%. The
estimate of 14.8%, scaled from register clock activity, did not hold. Of
the idle 11.6 mW, 7.7 mW is in combinational cells, which include every
clock buffer, and 4.0 mW in registers. The top's delay chains, which
balance its own registers to the partitions' latency, and the partitions'
root trees run at every edge in idle.

6 Not run or not met
====================

* The top's detailed route, final stage and sign-off, and so the own checks
  on final layouts of both levels (flat timing, clock hierarchy, rules,
  IR sum, final idle ratio). ``make signoff`` has not run to its end.
* Partition slack and electrical, as listed above.
* RTL freeze, because the idle ratio misses its target.
