.. ===========================================================================
.. part_32_33_top_39_40.rst : swap stage with leakage recovery
.. ===========================================================================

########################################################################
part-32, part-33, top-39 and top-40: setup swaps and leakage recovery
########################################################################

1 What was run
==============

The Vt swap stage after the last route (``flow/lib/eco_swap.tcl``) was
changed in two ways (commits a4441ff and d670bf5), and both levels were run
again from their routed databases in the build folder of part-31 and
top-38, at the pinned thread counts. Only the swap stage and the stages
after it ran: make was given the earlier stages as old (``make -o``), since
the flow's inputs before the swap stage did not change.

* The setup section swapped only the worst path and ended when that path
  had no cell left to swap. On part-31 its second pass met the lane
  feedthrough ``lane_out[103]``, whose cells are all SLVT, and ended, so
  the register read path to ``cfg_rdata[16]`` (-7.9 ps) was never swapped.
  Each pass now takes every path under the 3 ps margin.
* A leakage section follows it: each logic cell whose outputs keep at
  least 80 ps of setup slack at SS goes one flavour slower (SLVT to LVT,
  LVT to RVT), and a cell of a path that then falls under a floor goes
  back. Registers, clock gates, clock buffers, cells just made faster and
  cells without a timed path keep their flavour.

The runs are listed below.

======== ==================================================================== =================================
Run      Change                                                               Reached
======== ==================================================================== =================================
part-32  swap stage with setup on every failing path and leakage recovery      final views, failed
         (floor 3 ps, port paths included), on part-31's ECO database
top-39   the same stage on top-36's route, with part-32's views               flat timing -45.65 ps, failed
part-33  leakage recovery without port paths and with a 25 ps floor           sign-off OPEN
         (commit d670bf5)
top-40   the same stage on top-36's route, with part-33's views               sign-off FAIL, rerun not read
======== ==================================================================== =================================

2 Port paths in the leakage recovery (part-32, top-39)
======================================================

The first version took every cell with 80 ps of slack, port paths
included, and put cells back only where a path fell under the 3 ps setup
margin:

.. code-block:: text

   swap: leakage pass 0, 3098 cells one flavour slower, 51 put back     (part-32)
   final SS  setup WNS    -31.7 ps  TNS     -735.7 ps  hold WNS     17.6 ps
   swap: leakage pass 0, 3152 cells one flavour slower, 141 put back    (top-39)
   swap final SS  setup WNS      3.6 ps  TNS        0.0 ps  hold WNS     34.8 ps
   FAIL flat_timing: func SS: setup slack -45.65 ps

The top's setup fell from 104.9 ps (36.7 ps before its own recovery, on
part-32's slower views) to 3.6 ps, and flat timing from -13.58 to
-45.65 ps. A port path's slack inside the partition is taken against the
port's budget, and the lane chain, which is timed flat, used what the
partition left of it. The run was stopped before sign-off. The stage now
keeps every logic cell of a port path at its flavour, traced through the
netlist forward from each input port that is not a clock and backward from
each output port, through logic cells only, and the put-back floor is
25 ps, so that sign-off's extraction keeps some margin.

3 Partition swap stage (part-33)
================================

On part-31's ECO database (the same input as part-31's swap stage):

.. code-block:: text

   swap routed SS  setup WNS    -50.4 ps  TNS     -827.6 ps  hold WNS     17.6 ps
   swap routed FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS     -4.0 ps
   swap: setup pass 0, 104 paths under 3.0 ps, 33 swapped, worst setup now -31.7 ps at lane_out[103]
   swap: setup pass 1, 96 paths under 3.0 ps, 0 swapped, worst setup now -31.7 ps at lane_out[103]
   swap leakage: 5482 logic cells on port paths keep their flavour
   swap: leakage pass 0, 2272 cells one flavour slower, 97 put back
   swap leakage: 2272 cells one flavour slower, margin 80.0 ps, floor 25.0 ps
   swap: hold pass 0, 13 paths under 3.0 ps, 12 cells slowed, worst hold now 2.2 ps
   swap final SS  setup WNS    -31.7 ps  TNS     -726.5 ps  hold WNS     17.6 ps
   swap final FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS      2.2 ps
   swap final: 0 max slew, 0 max capacitance violations

The setup section took 33 cells to SLVT, against part-31's 9, and only
the 77 lane outputs still missed in the flow's extraction. The final
stage read the same clock figures as part-31 (clk_core insertion 300.7 ps
and skew 48.1 ps at SS), and the routed views' clock tree arcs are
unchanged, since no clock cell moved.

4 Top swap stage (top-40)
=========================

On top-36's routed database, with part-33's routed views:

.. code-block:: text

   swap routed SS  setup WNS    104.9 ps  TNS        0.0 ps  hold WNS     34.8 ps
   swap routed FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps
   swap: slew pass 0, 16 drivers of violating pins, 16 swapped
   swap slew: 1 max slew violations left
   swap leakage: 2626 logic cells on port paths keep their flavour
   swap: leakage pass 0, 1743 cells one flavour slower, 251 put back
   swap: leakage pass 1, 1734 cells one flavour slower, 9 put back
   swap leakage: 1734 cells one flavour slower, margin 80.0 ps, floor 25.0 ps
   swap final SS  setup WNS     25.1 ps  TNS        0.0 ps  hold WNS     34.8 ps
   swap final FF  setup WNS    251.8 ps  TNS        0.0 ps  hold WNS      7.7 ps
   swap final: 1 max slew, 0 max capacitance violations

The part-33 views left the top's routed slack at 104.9 ps, as with
part-31's. The recovery then took the top's setup down to the floor:
the top's own cells with 80 ps of slack at each pin share paths, and the
floor, not the margin, bounds what is left. The slew pin left is again
``scan_lockup_3_exit/Q``.

5 Flat timing (part-33 and top-40)
==================================

.. code-block:: text

   Mode   Corner     Setup        TNS      Hold        TNS
   func   SS        -13.55     -27.99     17.55       0.00
   func   FF        179.78       0.00      2.17       0.00
   shift  SS       4113.33       0.00     17.55       0.00
   shift  FF       4326.85       0.00      2.17       0.00
   func   SS     head_pop     setup       6.95  part_head_pop[31] -> u_part_7/...head_data[40]
   func   SS     head_status  setup      21.63  u_part_7/...head_eoc -> u_merge_3.current_q[11]
   func   SS     lane         setup     -13.55  u_part_4/...pick0 -> u_merge_0.lane1_q[22]

The lane chain is where it was (-13.58 ps on part-31 and top-38), and its
total negative slack fell from -91.44 to -27.99 ps. The head pop and
head status paths kept 39.9 and 77.0 ps on top-38 and keep 6.95 and
21.63 ps now: the top's recovery slowed their top parts down to its 25 ps
floor against the partition's model, and flat timing reads the partition
part of these paths about 18 ps slower than the model does.

6 Sign-off
==========

The partition's sign-off on part-33's final database (``signoff run
signoff/sdu_part.toml -j 6 --record``, signoff 1.6d) ended OPEN with 27
checks passed. Slack is the only open check: setup -31.71 ps at SS on 64 of
437 output endpoints, every one a lane output, with TNS -621.8 ps, and hold
+2.172 ps. IR drop at SS was 0.3946% (VDD) and 0.3246% (VSS), and power
45.644 mW (part-31: 45.773 mW).

The top's first sign-off on top-40's final database (``-j 6 --record``)
was started while the partition's run was still going, and ended FAIL on
levels alone:

.. code-block:: text

   FAIL  levels       sdu_part: no run of its own has judged this GDS

It had read the partition's power as 5.527 mW, the Liberty figure without
the partition's report, so its IR figures (1.14% and 1.51%) do not stand.
Its other figures were setup +25.06 ps at SS, hold +7.66 ps at FF, one slew
pin (``scan_lockup_3_exit/Q``, 0.3241 ns) and 5,737 M4.W.3 markers in drc,
the same count as top-38's. The run wrote its figures to
``runs/signoff.csv`` through ``--record``. The top's sign-off was then run
again, after the partition's had ended, and its result was lost with the
build folder before it was read. No top sign-off of top-40 therefore
stands, and ``runs/signoff.csv`` was set back to the figures of part-31 and
top-38 (section 10).

7 Own checks
============

Every own check of ``make signoff`` ran by make on the final databases
(``CHECK_STAGE=6_final``), with the stages up to the swap stage named old
(``make -o``).

=================== ======== =====================================================================
Check               Verdict  Figures
=================== ======== =====================================================================
scan, partition     pass     8 chains, 408 to 410 shift cycles, 0 wrong bits
scan, top           pass     8 chains through all eight partitions, 3,582 to 3,598 shift cycles
reset, both levels  pass     every control output known in the 400 cycles after reset
SLVT share          pass     partition 11.6% of 24,659 cells, top 2.2% of 16,409
floorplan, both     pass     0 misses at each level; top chain lengths 316 to 318 of its own cells
flat timing         FAIL     setup -13.55 ps at SS in func (TNS -27.99 ps) on the lane chain,
                             u_part_4's pick0 to u_merge_0.lane1_q[22]; hold +2.17 ps at FF
clock hierarchy     pass     clk_core insertion 490.8 ps and skew 68.0 ps at SS
idle power ratio    FAIL     21.2% at SS: idle 12.734 mW, load 60.132 mW (standard cells)
rules, partition    FAIL     rule a: 69 of 131 trunk nets off M5-M6 beyond pin access; b: 0 of 5,872
rules, top          FAIL     rule a: 64 of 220 trunk nets off M6-M7; b: 0 of 3,642; c: 0
IR sum              --       not judged: the check read the top's first sign-off (section 6)
=================== ======== =====================================================================

The power ratio's analysis at SS gives the standard cells' leakage as
0.824 mW sequential and 3.895 mW combinational in the idle window, 4.719 of
the 12.734 mW (part-31 and top-38: 5.658 of 13.692 mW), and 4.128 mW in the
workload window. Without leakage the ratio would read 14.3%.

8 Leakage
=========

.. code-block:: text

   $ python3 scripts/leakage_by_vt.py --lib-dir build/kit/lib build/sdu_part/6_final.v:8 build/sdu_top/6_final.v
   leakage_by_vt: build/sdu_part/6_final.v x8, 24659 cells each: RVT 0.242, LVT 1.160, SLVT 3.039 mW; all RVT 0.481 mW
   leakage_by_vt: build/sdu_top/6_final.v x1, 16409 cells each: RVT 0.018, LVT 0.134, SLVT 0.043 mW; all RVT 0.039 mW
   leakage_by_vt: corner SS, in all 4.635 mW (RVT 0.260, LVT 1.294, SLVT 3.082); every cell at RVT 0.520 mW

Against part-31 and top-38 (5.607 mW), the estimate fell by 0.97 mW. The
SLVT share fell from 17.9% to 11.6% of the partition's cells and from
8.6% to 2.2% of the top's. Of the partition's SLVT cells that remain,
most lie on port paths or on paths within 80 ps of their limit.

9 Not done
==========

* The top's sign-off of top-40 and the IR sum of the pair.
* ``make handoff`` on part-33 and top-40.
* Neither level was built by one ``make signoff`` from a clean checkout.
* The partition's lane feedthroughs still miss. The swap stage cannot
  mend them, since their cells are all SLVT.
* The leakage recovery leaves the idle-to-load ratio far above 15%.

10 Outcome
==========

Against part-31 and top-38, the changed stage is compared below. Figures
are sign-off's where a sign-off stands, and otherwise those of the flow's
final stage and of the own checks.

=============================== ==================== ====================
Figure                          part-31, top-38      part-33, top-40
=============================== ==================== ====================
partition setup at SS           -31.7 ps, TNS -777.9 -31.7 ps, TNS -621.8
partition failing endpoints     68 lane outputs and  64 lane outputs
                                one register read
top setup at SS                 +104.9 ps            +25.1 ps (flow)
flat timing at SS               -13.58 ps            -13.55 ps
flat head pop margin            39.9 ps              6.95 ps
idle-to-load ratio at SS        22.3%                21.2%
leakage estimate at SS          5.607 mW             4.635 mW
SLVT share, partition and top   17.9%, 8.6%          11.6%, 2.2%
=============================== ==================== ====================

The changed stage mends the register read path and cuts about 1 mW of
leakage, but the ratio still misses by far, and the top keeps a quarter of
its setup margin. Since the build folder that held part-33 and top-40 was
lost before the top's sign-off was read, the stage was taken out of the
build (commit 2769aac): ``flow/lib/eco_swap.tcl`` is again the stage that
built part-31 and top-38, and the changed script is kept as
``flow/trials/eco_swap_leakage.tcl``, outside make and CI. It runs as
``flow/lib/eco_swap.tcl`` at commit d670bf5.
