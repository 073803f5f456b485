.. ===========================================================================
.. top_04_cts_route.rst : top clock tree and the first global route
.. ===========================================================================

#################################################
top-04: top clock tree and its first global route
#################################################

1 What was run
==============

The routed partition's abstract (``make abstract-routed-part``, one corner a
session from the routed database with its SPEF and propagated clocks), then
the top's clock tree and routing from the placement of top-03, by the stage
commands of the make recipes on 6 threads. The tree took 186 s. Global
routing was stopped after 50 minutes in its overflow iterations.

2 Results
=========

The routed abstract gives the partition's clock tree paths below (ps).

======= ================= =================
Corner  clk_core min/max  clk_link min/max
======= ================= =================
SS      149.0 / 204.1     136.9 / 177.1
FF      89.2 / 127.4      89.3 / 113.4
TT      110.9 / 154.8     106.6 / 136.4
======= ================= =================

After the tree, with placement parasitics, setup WNS is +7.7 ps at SS and
+198.3 ps at FF, and hold WNS +38.7 ps at SS and +13.8 ps at FF, after 939
hold buffers with a 16 ps margin. Insertion and skew are given below (ps).

=============== ===================== ===================== =====================
Clock, corner   at partition pins     top's own registers   through the hierarchy
=============== ===================== ===================== =====================
clk_core SS     185.7 to 192.8 (7.1)  354.3 to 387.2 (32.9) 396.9, skew 62.2
clk_core FF     114.9 to 119.4 (4.5)  209.8 to 227.3 (17.6) 246.8, skew 42.7
clk_link SS     198.9 to 205.9 (7.0)  355.9 to 374.3        383.0, skew 47.3
=============== ===================== ===================== =====================

Through the hierarchy the core clock stays within 595 ps and 100 ps. The
top's own registers show 32.9 ps of skew at SS against their 30 ps share,
and they arrive about 10 ps early at FF, because the delay chains that
balance them scale less across corners than the partition's tree.

Global routing did not converge. A probe limited to two overflow
iterations reported a total overflow of 333,091 (M3 100,207, M7 96,059, M5
49,356, M2 38,298, M4 32,112, M6 17,059), most of it over the partitions,
then in the spine at y 60 to 140 um and 220 to 260 um.

3 Diagnosis
===========

The abstract blocks M1 to M6 over the whole partition and M7 runs vertically
only, so a top wire has no horizontal layer over a partition. The M7 tracks
over the inner part of each column, which the specification's spine routing
counts on, can only be reached through the 1.35 um channels and the bands,
and the 12 um spine alone must carry about 618 vertical wires at its busiest
cut against 437 tracks before derating. The register bus broadcast
(``cfg_wdata``, ``cfg_addr``) to six or eight partitions is the most common
net over the partitions.

4 Next
======

Two fixes follow from this, and neither is tried yet: keep a corridor of
M6 free over each partition's inner edge so that top wires can reach M7 there,
and register the register bus once a row so that it stops running the
length of the die. No detailed routing, fill, GDS, DRC or antenna count of
the top exists yet, and the M7 reserve has not been checked on routed wires.
