.. ===========================================================================
.. part_01_02_placement.rst : first placements of the partition
.. ===========================================================================

###############################################
part-01 and part-02: first partition placements
###############################################

1 What was run
==============

The partition was synthesized flat at SS and placed with timing repair on the
designed floorplan, with ``LINKS`` = 4 as planned. Scan flops, clock gates and
the derates were in. Both runs took about 6 minutes from synthesis to the
abstract on 4 threads.

2 Results
=========

The figures of the two runs are given below.

================================ ================= =================
Figure                           part-01           part-02
================================ ================= =================
cells at synthesis               23,773            24,613
core                             153.1 x 70.2 um   154.2 x 71.0 um
utilization (floorplan, placed)  50.0%, 51%        49.9%, 50.1%
WNS / TNS before repair          -55.0 / -880.6 ps -52.4 / -827.5 ps
WNS / TNS placed                 -3.1 / -3.6 ps    0.0 / 0.0 ps
hold SS / FF, not repaired       -7.2 / -9.8 ps    -7.2 / -14.9 ps
scan chains                      8 x 470 to 472    8 x 475 to 476
================================ ================= =================

3 Diagnosis and fix
===================

The worst path of part-01 ran about 30 logic levels from the aligner's link
select through the per-link constant multiplexer into the first multiplier
stage of the converter. Between the two runs the converter's first stage was
reworked to select the link constants and form four partial products, and
part-02 met timing. The head status and popped-data outputs meet with 0 to 2 ps to spare,
because only 150 ps less 27.3 ps of uncertainty is left from clock to pin. The
pop path into the popped-data registers had 154 ps of slack.

4 Not checked
=============

Hold was not repaired, since no clock tree exists yet. Routing was not run.
