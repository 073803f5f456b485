.. ===========================================================================
.. part_04_signoff.rst : first routed partition and its whole sign-off
.. ===========================================================================

################################################
part-04: routed partition and its first sign-off
################################################

1 What was run
==============

The partition of part-03 through the clock tree, routing on M2 to M6 with
antenna repair, fill and GDS (``make final-part``, 6 threads), and then
``signoff run signoff/sdu_part.toml -j 6``, which took about 25 minutes.
Routing converged to 0 violations (6,622, 616, 336, 15, 4, 4, 0 by
iteration) with no antenna violation and 120,525 um of wire.

2 Sign-off verdict
==================

The verdict was SIGNOFF FAIL. The checks are summarized below.

================================================ ==================================================
Checks                                           Result
================================================ ==================================================
lock, design, bench, coverage, mutants, gatesim  pass
size, equiv, rtl                                 pass
placement, macros, grid, routing, power          pass
drc, lvs, corners, parasitics                    pass
sdc, constrained, exceptions, goals              pass
structure                                        fail: scan lockup latches, cfg_rdata[31:28] and
                                                 cfg_wdata[31:24] not listed
crossings                                        fail: 56 crossings with no entry
slack                                            fail: hold in shift mode, -6.8 ps at SS on one
                                                 endpoint (scan_in[7] to a deskew flop)
clocks                                           fail: clock-pin slew at TT 75.8 ps against 60 on
                                                 17 of 3,248 pins (deskew read side)
electrical                                       fail: 3,246 SE pins with a slew of about 79 ns,
                                                 because scan_en has no buffer tree
ir                                               fail: 1.26% (VDD) and 1.12% (VSS) against 0.4%,
                                                 8.8 mV at a 64x64 SRAM of region 2
record                                           error: no row in runs/signoff.csv yet
================================================ ==================================================

The main figures are listed below.

============================= ===================================
Figure                        Value
============================= ===================================
setup slack func SS / FF      +4.5 ps / +59.4 ps
hold slack func SS / FF       +20.5 ps / +4.5 ps
hold slack shift SS           -6.8 ps
clock latency, skew           194 ps, 37 ps (clk_core budget 265 / 50)
port skew                     26.9 ps
utilization                   52.3%
power (workload)              49.8 mW, of which 42.1 mW in the SRAMs
============================= ===================================

3 Diagnosis and fixes
=====================

* structure and crossings only lacked their entries. The lockup latches, the
  unused bits of the register bus, the Gray pointers, the lock flag, the
  link enables and the two reset crossings are now listed with their
  reasons, and both checks pass.
* electrical: ``scan_en`` is held by case analysis in both modes, so timing
  repair left its 3,246 loads on one net. It needs a buffer tree of its own.
* slack and clocks: the flow repairs hold in the functional mode only, and
  the tree's leaf slew meets 60 ps at the slow corner but not everywhere at
  the typical one, which sign-off judges.
* ir: the partition is fed over its M6 pins and still drops 1.26% at the
  SRAMs of the east stack, three times its 0.4% share. The M5 and M6 straps
  need a finer pitch over the SRAM stacks. This is the first closure item of
  the partition.
