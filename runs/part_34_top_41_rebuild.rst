.. ===========================================================================
.. part_34_top_41_rebuild.rst : clean rebuild of the part-31 flow
.. ===========================================================================

################################################################
part-34 and top-41: clean rebuild with the swap stage of part-31
################################################################

1 What was run
==============

The machine of part-33 and top-40 was replaced, and its build folder went
with it. After the swap stage was set back to the one that built part-31
and top-38 (commit 2769aac), a clean clone of that commit was built by
``make signoff SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` in an empty build
folder, at the pinned thread counts (six for the partition, eight for the
top). The top's synthesis, floorplan and placement were started by hand
(``make place-top``) as soon as the partition's placement abstract
existed, while the partition was routed, and ``make signoff`` then found
them current. The run was meant to show that the committed files rebuild
the pair that the README describes.

======== =================================================== ===============================
Run      Input                                               Reached
======== =================================================== ===============================
part-34  clean clone of 2769aac, ``make signoff``            sign-off OPEN, own checks
top-41   the same clone, on part-34's views                  detailed route, stopped
======== =================================================== ===============================

2 Partition
===========

Every stage line of the partition matched those of part-30 and part-31 to
the last digit, from placement to the swap stage:

.. code-block:: text

   route_global SS  setup WNS   -153.4 ps  TNS    -2392.5 ps  hold WNS     22.8 ps
   route_repair SS  setup WNS    -73.1 ps  TNS     -554.6 ps  hold WNS     16.2 ps
   eco routed SS  setup WNS   -129.9 ps  TNS     -974.7 ps  hold WNS     21.3 ps
   eco repair SS  setup WNS    -30.5 ps  TNS     -471.8 ps  hold WNS     21.3 ps
   eco final SS  setup WNS    -50.4 ps  TNS     -836.8 ps  hold WNS     17.6 ps
   eco final FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS     -4.0 ps
   swap: setup pass 0, -50.4 ps at cfg_rdata[5]$_SDFF_PN0_/D, 9 swapped
   swap: hold pass 0, 13 paths under 3.0 ps, 12 cells slowed, worst hold now 2.2 ps at g_link[0].u_deskew.head_q[23]$_DFFE_PP_/SI
   swap final SS  setup WNS    -31.7 ps  TNS     -777.9 ps  hold WNS     17.6 ps
   swap final FF  setup WNS     18.3 ps  TNS        0.0 ps  hold WNS      2.2 ps

The route stage took 1 h 49 min, 1 h 31 min of it in detailed routing,
and the ECO 1 h 45 min; both detailed routes ended with 0 violations.

The partition's sign-off (``signoff run signoff/sdu_part.toml -j 6
--record``, signoff 1.6d) ended OPEN with 26 checks passed. Lock was not
applicable in the clone, which has no locked limits beside it, while
part-31 passed it. Slack is the only open check, with part-31's two misses:

.. code-block:: text

   fail setup/func/SS: -0.007919 ns (at least 0), u_part_regs.address_q[0]$_DFF_P_/QN to cfg_rdata[16]$_SDFF_PP0_/D; 1 of 7125 endpoints miss
   fail output_setup/func/SS: -0.03171 ns (at least 0), lane_in[103] to lane_out[103]; 68 of 437 endpoints miss
   PASS  ir           2 of 2 items passed
   SIGNOFF OPEN sdu_part (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The 19 figures that ``--record`` wrote to the clone's ``runs/signoff.csv``
equal those committed from part-31, so the file did not change. IR drop
was 0.3946% (VDD) and 0.3246% (VSS), and power 45.773 mW, as on part-31.

The partition's own checks were run by hand in the clone on the final
database (``make check-scan-part check-reset-part check-vt-part
check-floorplan-part check-rules-part CHECK_STAGE=6_final``), while the top
was built. Each gave part-31's figures.

=================== ======== =====================================================================
Check               Verdict  Figures
=================== ======== =====================================================================
scan, partition     pass     8 chains, 408 to 410 shift cycles, 0 wrong bits
reset, partition    pass     5 control outputs known in the 400 cycles after reset
SLVT share          pass     17.9% of 24,659 cells (4,407 SLVT)
floorplan           pass     0 misses
rules, partition    FAIL     rule a: 69 of 131 trunk nets off M5-M6 beyond pin access; b: 0 violations
=================== ======== =====================================================================

3 Top
=====

The top's placement matched that of top-35 and top-36:

.. code-block:: text

   place SS  setup WNS      2.2 ps  TNS        0.0 ps  hold WNS     17.9 ps

The top's placement matched that of top-35 and top-36, whose placement
abstract of the partition is the same:

.. code-block:: text

   place SS  setup WNS      2.2 ps  TNS        0.0 ps  hold WNS     17.9 ps

From the clock tree on, the top reads the partition's routed views, and
here those were part-31's. Top-36 was built on part-30's views, and top-38
is top-36's route put through the swap stage with part-31's views. The
top's tree, repair and global route gave:

.. code-block:: text

   cts clk_core SS  insertion  471.0 ps  skew  60.5 ps  sinks  2508  budget 595 / 30 ps
   cts clk_core SS  partition pins  176.0 to  178.6 ps (skew   2.6, budget 330 / 30 ps)
   cts SS  setup WNS    116.0 ps  TNS        0.0 ps  hold WNS     26.7 ps
   route_global SS  setup WNS     75.7 ps  TNS        0.0 ps  hold WNS     19.4 ps
   route_repair SS  setup WNS     73.4 ps  TNS        0.0 ps  hold WNS     39.0 ps
   route_repair FF  setup WNS    249.5 ps  TNS        0.0 ps  hold WNS     13.0 ps
   Total          3129201        409829           13.10%             7 /  7 / 403

The global route left an overflow of 403, against 362 on top-36, so the
top that make builds from a clean checkout is not top-38. Its inputs
differ from top-36's only in the partition's views: part-31's swap stage
took a register read path to SLVT (9 cells), whose port arcs the top's
repair reads. The top-36 tree and route figures were not recorded, so the
first stage at which the two differ is not known. The detailed route read
6,665 violations after its first pass, and the run was stopped in the
second pass.

4 Not done
==========

* The top's detailed route, swap and final stages, its sign-off and its own
  checks, the flat timing, clock hierarchy, power ratio and IR sum of the
  pair, and ``make handoff``.
* A comparison of the rebuilt top with top-38. It is a different layout
  from its global route on, so the hand-off of part-31 and top-38 cannot be
  reproduced by make from a clean checkout.
