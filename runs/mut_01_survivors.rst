.. ===========================================================================
.. mut_01_survivors.rst : first mutant draws and the tests they led to
.. ===========================================================================

######################################
mut-01: mutants and their better tests
######################################

1 What was run
==============

``signoff run --only lock,design,bench,mutants,coverage`` on both levels,
first on the bench of bench-02 and then on the bench with the tests below.
The draw depends on the RTL text, so both rounds tried the same mutants.

2 Results
=========

The catch rates are given below, as signoff reported them.

=========== ================ ================ ================ ================
Level       all, first       control, first   all, second      control, second
=========== ================ ================ ================ ================
sdu_top     26 of 30         15 of 20         28 of 30         19 of 20
sdu_part    26 of 30         18 of 20         29 of 30         19 of 20
=========== ================ ================ ================ ================

Coverage passed on both levels in the first round (lines and branches at or
above 90%). The mutant check takes about 6 minutes at the top and 2.5 at the
partition on 6 threads.

3 Survivors and tests
=====================

Ten of the fifteen first-round survivors are now caught by new checks: the
route-queue stop level on every region, the crossing counter wrapping by
itself without ``fc_orbit_reset``, framing after a link reset, format errors
on every link while markers are held in full buffers, format errors cleared
by the core reset, reads with random write data, and the timeout count of a
silent link in every partition.

The five that remain are listed in the testbench's documentation with the
reason no port or register shows them. Three change power or latency alone
(the scan enable of a clock gate, the pipeline gate's extra edge after reset,
the route-queue bypass). A write that lands in the first cycle of a core
reset is cleared by the rest of the reset. The missing deskew wake term is
believed to delay one prefetch step until the next gate opening, which no
port shows within a crossing; this one is not proved.
