.. ===========================================================================
.. part_12_signoff.rst : the partition from a clean checkout of the flow
.. ===========================================================================

##############################################################
part-12: the partition built from a clean checkout
##############################################################

1 What was run
==============

``make build-part`` ran at commit 6d3f440 in a fresh clone with an empty
build folder, at the partition's pinned six threads, beside the top's route
of run top-11. It built the partition from the RTL through synthesis,
floorplan, placement, the clock tree with the sized delay chains, the route,
both route ECO rounds, the final stage and the routed abstract, from 20:29
to 23:59. The whole sign-off then ran on that build (6 jobs, without
``--record``, so runs/signoff.csv keeps part-11's figures).

2 Stages
========

.. code-block:: text

   cts: 8 delay chains from 27 links to 20, small links BUFx2_ASAP7_75t_L, worst 4.5 ps from the old arrival at SS
   cts clk_core SS  insertion  296.3 ps  skew  43.8 ps  sinks  2397  budget 265 / 50 ps
   cts SS  setup WNS      9.0 ps  TNS        0.0 ps  hold WNS     22.3 ps
   route_repair SS  setup WNS    -92.3 ps  TNS     -335.4 ps  hold WNS     19.2 ps
   eco final SS  setup WNS    -38.4 ps  TNS     -890.4 ps  hold WNS     22.9 ps
   eco2 routed FF  setup WNS   4563.7 ps  TNS        0.0 ps  hold WNS    -12.1 ps   (shift session)
   eco2 shift repair FF  setup WNS   4563.7 ps  TNS        0.0 ps  hold WNS      6.1 ps
   eco: 12 cells added, 6 resized, 0 removed
   eco: 42 nets changed, their wires removed
   eco2 final SS  setup WNS    -18.7 ps  TNS     -669.7 ps  hold WNS     23.2 ps
   final clk_core SS  insertion  315.2 ps  skew  61.9 ps  sinks  2397  budget 265 / 50 ps

The second round's shift session now sees the gated registers and repaired
a -12.1 ps shift-mode hold miss at FF with three buffers. Its functional
session met setup before its route (+5.2 ps), and the incremental route
brought the flow's worst back to -18.7 ps, on the core reset with the
flow's 30 ps margin. The routed clock skew grew from 43.8 ps at the tree
to 61.9 ps, over the partition's 50 ps budget of the plan.

3 Sign-off
==========

The whole sign-off gives SIGNOFF PASS with 29 checks (frozen, antenna,
rebuilt, levels and faults do not apply). Its record check compares the
figures with part-11's in runs/signoff.csv and passes.

.. code-block:: text

   setup/func/SS   0.007094 ns, u_part_regs.address_q[10] to cfg_rdata[11]
   hold/func/FF    0.004987 ns, g_link[1].u_deskew.up_stub1[21] to u_sram.u_macro/wdata_in[21]
   hold/shift/FF   0.004987 ns, the same path
   slew/func/SS    0 pins over; worst _25994_/A2 0.2727 ns (at most 0.32)
   clock slew/TT   55.544 ps (at most 60)
   drop/VDD        0.27486 %, drop/VSS 0.31971 % (at most 0.4)
   SIGNOFF PASS sdu_part: 29 passed

The table compares the clean build with part-11.

========================== =============================== ===============================
Item                       part-11                         part-12
========================== =============================== ===============================
setup at SS                +13.3 ps                        +7.1 ps
hold at FF, both modes     +6.1 ps                         +5.0 ps
worst slew at SS           0.287 ns                        0.273 ns
clock skew, sign-off       --                              52.9 ps
clock pin slew at TT       46.3 ps                         55.5 ps (limit 60)
placed cells               22,929                          23,337
power (sign-off, load)     46.19 mW                        46.06 mW
========================== =============================== ===============================

The partition therefore signs off from a clean build of the committed flow
at commit 6d3f440, which is the partition half of ``make signoff``. The
top half was not run. The hold margin at FF (5.0 ps) is inside the 4 to 6
ps by which flat timing has read a partition's hold worse than the
partition alone, so the hierarchy check may still find misses. The own
checks of the final layout were not run on this build.
