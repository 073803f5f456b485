.. ===========================================================================
.. size_01_link_count.rst : cell counts against the link count
.. ===========================================================================

####################################
size-01: link count from cell counts
####################################

1 What was run
==============

The partition was synthesized by the flow's own script (Yosys, ASAP7 SS, the
same RTL for each) with ``LINKS`` set to 3, 4 and 5.

2 Results
=========

The counts are given below against the partition estimate of 21,000 cells.

====== ============ ================= ====================
LINKS  Cells        Area with SRAMs   Off the estimate
====== ============ ================= ====================
3      20,188       4,335 um2         812 under
4      24,198       5,103 um2         3,198 over
5      28,225       5,881 um2         7,225 over
====== ============ ================= ====================

3 Decision
==========

Each link costs about 4,000 cells (unpacker, deskew FIFO control and
prefetch, its constants and counters). Three links come nearest the
estimate, so ``sdu_pkg::LINKS`` is 3. The requirements accept 3 to 5 links a
partition with the chip's link count following, so the chip has 24 links and
56 SRAMs. No logic was added or removed to reach a size. The partition has
since grown to 20,584 cells at synthesis through timing fixes.
