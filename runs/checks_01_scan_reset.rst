.. ===========================================================================
.. checks_01_scan_reset.rst : scan shift and reset X checks
.. ===========================================================================

###########################################
checks-01: scan shift and known reset state
###########################################

1 What was run
==============

``scripts/scan_flush.py`` and ``scripts/reset_xcheck.py`` on the netlists of
runs part-03 and top-03, through the targets of ``scripts/checks.mk``.

2 Results
=========

The results are given below.

================== ========================== ======== ==============================================
Target             Simulator, netlist         Time     Result
================== ========================== ======== ==============================================
check-scan-part    Icarus, placed, kit models 29 s     8 chains of 404 to 406, every bit out as shifted
check-scan-top     Verilator, placed          95 s     8 chains of 3,485 to 3,502 through all partitions
check-scan-bad     Icarus, chain 3 cut        30 s     fails, 113 of 201 bits wrong on chain 3
check-reset-part   Icarus, synthesized        5 s      control outputs known in 400 cycles after reset
check-reset-top    Icarus, synthesized        39 s     control outputs known in 400 cycles after reset
check-reset-bad    Icarus, X on a D pin       6 s      fails, head_valid[0] unknown in 400 of 400
================== ========================== ======== ==============================================

3 Not covered
=============

Verilator passes data through the kit's flip-flop models in one edge, so the
top's scan check uses models of the flops, latches and clock gates written
from their Liberty functions. The partition passes with both simulators,
which supports those models, but the top has not been shifted through the
kit's own models (about 20 minutes in Icarus). The simulations have zero
delay, so lockup latches and hold are checked for function only, and only
shift is checked, not capture. The reset check runs one case, all resets
together from time 0 at their minimum lengths; the bench's reset runs cover
the others on the RTL.
