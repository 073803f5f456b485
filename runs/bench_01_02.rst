.. ===========================================================================
.. bench_01_02.rst : first runs of the testbench on the RTL
.. ===========================================================================

################################
bench-01 and bench-02: testbench
################################

1 What was run
==============

The twelve runs of the self-checking testbench on the full RTL (24 links,
eight partitions), built with Verilator and run through
``signoff run --only lock,design,bench`` for bench-02.

2 bench-01
==========

Nine runs passed and three failed.

* skew: with one link 40 crossings late at 5 stubs a crossing a link, the
  on-time links of its partition dropped 4 stubs each. A lag of 37 or 38
  passed. The plain reckoning of the tolerance (126 usable entries at 2.625
  entries a crossing, less one block) gave 40, and did not count that a
  crossing's entries are freed only after the aligner takes them and that the
  writer sees the read pointer through a synchronizer.
* reset_each and reset_all: ``reg_ack`` rose about 40 ns into ``rst_reg_n``.
  The register port's reset passed two synchronizer stages and a distribution
  register that only the partition resets need, so the port acted on a request
  for one cycle after the reset should have taken effect.

3 Fixes
=======

The register port's reset synchronizer lost its distribution register (a
parameter of ``sdu_reset_sync``), so the reset acts at the third ``clk_reg``
edge as specified. The skew tolerance was restated in the interface datasheet
as 38 crossings at 5 stubs a crossing a link and 26 at the sustained load, and
the skew run tests the stated figure.

4 bench-02
==========

All twelve runs pass. ``signoff`` reports bench 17 of 17 items, with
``bench_stubs_per_crossing`` = 20 and ``bench_dropped_stubs`` = 0 from the
workload run. The twelve runs take about 13 s together.
