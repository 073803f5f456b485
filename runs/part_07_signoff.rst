.. ===========================================================================
.. part_07_signoff.rst : partition after the reset bound and hold margin
.. ===========================================================================

##########################################################
part-07: the link reset bound, shift hold and setup margin
##########################################################

1 What was run
==============

The partition flow from floorplan on 6 threads after three changes that
part-06 called for, then ``signoff run signoff/sdu_part.toml`` on 6 jobs,
and the same run again with ``--record``. The changes were a bound of two
core periods on the link reset into the core clock, a hold margin of 50 ps
in the shift-mode pass after the tree, and a setup margin of 15 ps in the
repairs after the tree. Detailed routing ended with 0 violations.

2 Results
=========

The verdict is SIGNOFF OPEN with 26 checks passing and no check failing
outside the pending list. The figures that changed are listed below.

======================== ============================ ==============================
Item                     part-06                      part-07
======================== ============================ ==============================
setup at SS              -85.2 ps, 7 endpoints        -13.1 ps, rst_core_n into the
                                                      reset of head_next_valid[2],
                                                      2 endpoints (-20.5 ps in all)
output setup at SS       -2.7 ps, head_next_eoc[2]    -2.7 ps, head_next_eoc[2]
hold, shift mode at FF   -38.8 ps                     -17.1 ps from scan_in[7],
                                                      10 endpoints (-55.6 ps in all)
electrical               2 slew pins, 7 scan_out      7 scan_out ports without a
                         ports                        buffer; slew passes
placed cells, use        21,916, 52.8%                25,979, 56.0%
hold buffers             not counted                  1,502 (tree), 3,930 (shift
                                                      pass), 322 (routing)
IR drop, VDD / VSS       0.34% / 0.30%                0.34% / 0.30%
clock latency / skew     220 ps / 42 ps               206 ps / 51 ps
SLVT share               14.3%                        11.8%
trunk nets off M5-M6     21 of 44                     23 of 44 (own rule report)
scan shift, final        8 chains flush               8 chains flush
======================== ============================ ==============================

3 Diagnosis
===========

The reset bound removed the link reset misses. The shift-mode margin was
spent on every chain: 3,930 hold buffers went in, 4,000 more cells than
part-06, while the miss that mattered, from the scan_in[7] port into the
first link-clock cell, is still 17 ps short at FF. That path starts at a port
whose input delay refers to clk_core while its first cell is clocked by
clk_link, so a margin on all chains is the wrong tool. A hold repair of the
port paths alone, or a lockup latch at each chain's entry, is the next step.
The core reset into the head registers and one head output are 13 ps and
3 ps short.
