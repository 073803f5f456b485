.. ===========================================================================
.. part_16_make.rst : the partition of the frozen RTL from make signoff
.. ===========================================================================

##############################################################
part-16: the frozen partition rebuilt by make
##############################################################

1 What was run
==============

``make signoff`` started at 16:38 in a clean clone of commit 2832b33, with
an empty build folder, at the pinned six threads for the partition. Its
synthesis, floorplan, placement and tree stages ended; it was stopped in
the partition's route to land the day's work. The partition's stage
inputs of that commit differ from those of the frozen RTL's later commits
only in the Vt swap stage's instance lookup (commit f37dc82), and that
stage had not run.

A clean clone of commit ad3602d then took the same build folder, and
``make build-part`` ran the route from the start (19:14), the ECO round
(20:05), the swap stage, the final stage with its GDS, and the routed views
(20:08), without a ``-o`` hold. ``make signoff-part`` followed at commit
b05f9c0, whose partition inputs are those of ad3602d.

2 Result
========

.. code-block:: text

   synth: sdu_part has 20607 cells
   cts clk_core SS  insertion  298.0 ps  skew  55.9 ps  sinks  2398  budget 265 / 50 ps
   route_global SS  setup WNS    -58.0 ps  TNS     -216.6 ps  hold WNS     29.4 ps
   eco final SS  setup WNS     -1.5 ps  TNS       -1.5 ps  hold WNS     24.3 ps
   swap: 10 cells to SLVT
   swap final SS  setup WNS      4.0 ps  TNS        0.0 ps  hold WNS     24.3 ps
   swap final FF  setup WNS     66.2 ps  TNS        0.0 ps  hold WNS      2.0 ps
   SIGNOFF PASS sdu_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every stage line equals that of part-15, and the final netlist and GDS
are the same files as part-15's (equal MD5 sums), so part-15's sign-off
figures stand for a clean build of the flow. The sign-off passed 28
checks, among them the record check against part-15's recorded figures.
The lock check was not applicable, because the clone had no locked limits
beside it. It passed in part-15's run.

3 Not run
=========

The top's stages of ``make signoff`` were not run in this build folder in
full. Its synthesis to tree stages were started at commit b05f9c0 so that
a later ``make signoff`` can go on from them.
