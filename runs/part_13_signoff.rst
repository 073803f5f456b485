.. ===========================================================================
.. part_13_signoff.rst : the partition with the shortened corridor straps
.. ===========================================================================

##############################################################
part-13: the partition with the shortened corridor straps
##############################################################

1 What was run
==============

The partition was rebuilt from its floorplan at commit ee8540a, whose
partition inputs are those of commit 746bd6d: every second pair of M6
supply straps stops at the top's corridor (top-12 trials). It took the
synthesized netlist of a build of the same synthesis inputs, which the
stage hashes confirmed, and ran ``make build-part`` from the floorplan on
at the pinned six threads, from 01:23 to 05:04. The clock tree stage is
that of part-12, before the changes of commit 577dee9.

2 Stages
========

.. code-block:: text

   floorplan: 25 M6 straps stop at the corridor, 400 of their vias removed
   cts SS  setup WNS      9.0 ps  TNS        0.0 ps  hold WNS     22.3 ps
   route_repair SS  setup WNS    -47.6 ps  TNS     -133.7 ps  hold WNS     17.9 ps
   eco final SS  setup WNS    -87.0 ps  TNS   -21187.4 ps  hold WNS     23.8 ps
   eco2 repair SS  setup WNS      6.8 ps  TNS        0.0 ps  hold WNS     23.8 ps
   eco2 final SS  setup WNS    -76.8 ps  TNS   -17636.2 ps  hold WNS     23.5 ps
   final clk_core SS  insertion  317.5 ps  skew  67.1 ps  sinks  2397  budget 265 / 50 ps
   final: 126 clock trunk nets, 85 with wire off M5-M6 beyond 0.5 um a pin

Placement and the clock tree reproduce part-12's figures exactly, since
the straps change neither. The route is clean after each round. The
first ECO round's full route left -87.0 ps at SS in the flow. The second
round's repair met setup on extracted wires (+6.8 ps with 9 cells added
and 8 resized), but after its incremental route of the 40 changed nets
the flow read -76.8 ps again. All 30 failing paths of the final report
start at ``rst_core_n``, whose input delay the flow holds 30 ps later than
sign-off does, and end on the converter's constant registers (``phi_lo``,
``phi_hi``, ``z_pitch``, ``phi_scale``). In part-12 the same stages ended
at -18.7 ps, also on the core reset. Why the reset's tree is slower here
was not analysed.

3 Sign-off
==========

Sign-off ran the layout, timing and deck checks (``--only``) on this
build.

It gives SIGNOFF FAIL on slack alone: 15 checks pass, among them routing,
DRC, LVS, grid, electrical, clocks and IR.

.. code-block:: text

   setup/func/SS   -0.026969 ns, rst_core_n to phi_lo[50]$_SDFFCE_PN0P_/D; 185 of 7055 endpoints miss, by 2.51 ns in all
   hold            +0.001818 ns
   ir              VDD at the 276 points of power.sources; VSS at the 299 points of power.sources
   drop            VDD 0.282%, VSS 0.320% (part-12: 0.275% and 0.320%)

The drop with the shortened straps is within 0.01 points of part-12's, as
the review's analysis had found (0.28% and 0.32%), and the drop sum with
top-11 is 2.022% and 2.039%. The setup miss is the flow's, less the 30 ps
by which the flow holds the reset later: the core reset's tree into the
converter's constant registers. On the worst path the reset passes two
repair buffers with 55 and 33 loads, 155 ps on the second alone, before
the register's enable logic. The function, logic and project checks
were not run, since the RTL and netlist structure are those of part-12.

4 The top on the routed views
=============================

The top's placement of the top-12 trials (commit 804ec9f) was routed
globally again in the trial session with this build's routed abstract
and its 68 keep-outs. The overflow was 6,406 (M6 3,756, horizontal
4,196, vertical 2,210), against 11,278 with part-12's views, which
confirms the trials' figure for the real partition.

5 Next
======

The partition of commit 577dee9 and later, with the clock tree changes
for idle power, was started from a clean checkout of commit 84bed5a
(``make build-part``) at 03:17. Its tree stage gave the figures of the
trial (23 of 26 branch buffers downsized, 10 delay chains from 34 links
to 25, setup +9.0 ps and hold +21.0 ps at SS), and its route ended clean
(route_repair -65.2 ps at SS in the flow). It was in its first ECO round
when this work had to land, so its final figures and sign-off are not
recorded.
