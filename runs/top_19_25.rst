.. ===========================================================================
.. top_19_25.rst : band regions for the top's own logic
.. ===========================================================================

##############################################################
top-19 to top-25: keeping the top's own logic out of the spine
##############################################################

1 Cause
=======

Run top-18 placed about 2,500 to 3,600 cells in each row of the spine.
Beside the lane chains and the row modules, a count of its tree-stage
database found there the top's output stage (608 lane and route_data
registers and 771 hold buffers in row 3), the register port (130 of its
registers in row 0), the counters of the top's register block (about 1,400
cells in rows 0 and 1) and the merges' second beat stage with its crossing
and check registers (about 200 registers in row 2). None of these serves a
row of partitions, and the specification puts the output stage in the
north band and the register port in the south band, where global
placement had not kept them. Their local wires take the spine's M2 and
M3, which the lane chains need, and their nets to the bands cross rows.

2 Trials
========

Each trial ran from the floorplan to the route stage's global route on
the routed views of part-15, with synthesis and the partition's views
held (``make -o``), at four threads (top-19 at eight). Each change is a
placement region in ``flow/sdu_top/floorplan.tcl`` with a group of the
registers and the logic that only they read, which the repair stage
removes, as for the select region.

========= ============================================================
Run       Regions beside the select region
========= ============================================================
top-19    output stage in the north band, register port in the south
          band, the top's counters in the select band on both sides of
          the select
top-20    output stage north, register port and the top's counters south
top-21    output stage north, register port south
top-22    as top-21, and the merges' later beat stages and crossing
          registers in the select region, which grows from 68.7 to
          136.2 um
top-23    top-22 at eight threads, to sign-off (stopped at the tree stage)
top-24    top-23 with each clock gate moved to the middle of its
          registers (stopped at the tree stage)
========= ============================================================

The table gives the main figures against top-18.

============================== ======== ======== ======== ======== ========
Figure                         top-18   top-19   top-20   top-21   top-22
============================== ======== ======== ======== ======== ========
Setup after placement, SS      +69.5    -36.9    -44.4    +8.8     -2.5
Setup after the tree, SS       +112.2   +34.0    +91.1    +93.0    +20.6
Skew over the top's sinks, SS  72.0     59.6     77.2     66.3     178.5
Hold buffers, tree stage       2,719    2,310    2,589    2,230    3,218
Global route overflow          4,942    46,392   5,764    3,994    2,930
of it on M6                    3,244    17,509   3,419    2,694    1,866
Setup at the global route, SS  -59.0    -188.5   +30.8    -2.0     -136.3
Setup after its repair, SS     +62.9    --       --       +41.0    +15.9
============================== ======== ======== ======== ======== ========

Times are in ps. The overflow by row of partitions, from the congestion
report, shows where each change acted.

========= ======== ======== ============ ======== ========
Run       Row 0    Row 1    Select band  Row 2    Row 3
========= ======== ======== ============ ======== ========
top-18    315      1,274    165          2,885    142
top-20    397      2,352    453          2,342    47
top-21    280      450      159          2,870    19
top-22    149      1,049    85           1,304    24
========= ======== ======== ============ ======== ========

In top-19 the counters spread along both sides of the select band, 110 um
each way, and their wires to the register port and the merges ran over
the partitions, where only M7 is free: the overflow rose tenfold, most of
it over rows 1 and 2 beside the spine. In the south band (top-20) they drew
their wires to the merges through rows 0 and 1. Left free (top-21), they
stay in the spine of rows 0 and 1 as in top-18, while the output stage
and the register port leave rows 3 and 0: row 1's overflow falls from
1,274 to 450 and row 3's from 142 to 19. Row 2 keeps its 2,870.

Top-22 moves the merges' later beat stages into the select region and
halves row 2's overflow, but its tree is worse. The top's register block
has one access clock gate for 94 registers, and with the larger select
region that gate was placed at x = 225.9 um, 70 um east of its registers
in the spine, and its branch reached them at 468.8 to 587.2 ps. The tree's
skew over the top's sinks rose to 178.5 ps, the tree stage inserted a
thousand more hold buffers, and setup after global placement fell to
-364.8 ps. Top-24 moved every clock gate more than 5 um outside its
registers' bounding box to the middle of it (12 gates, up to 164.6 um),
which did not mend the branch (185.1 ps). Both changes were taken out
again (commit b05f9c0), and top-21's regions stand (commit 7d15da4).

The detailed route of top-21 ran one pass at four threads and left 20,821
violations (23,775 in top-18's first pass) before it was stopped for
top-23.

3 Top-25
========

Top-25 is the top of commit b05f9c0 (the regions of top-21) at the pinned
eight threads, on part-15's routed views, with the detailed route cut to
three passes in the run's checkout, as in top-18, so that it reaches its
sign-off within the day. Synthesis and the partition's views were held
(``make -o``). Its stages up to the tree equal those of top-21.

.. code-block:: text

   place SS  setup WNS      8.8 ps  TNS        0.0 ps  hold WNS     17.1 ps
   cts clk_core SS  insertion  464.7 ps  skew  66.3 ps  sinks  2608  budget 595 / 30 ps
   cts SS  setup WNS     93.0 ps  TNS        0.0 ps  hold WNS     19.9 ps
   Total          3093105        609778           19.71%            10 / 16 / 3994
   route_repair SS  setup WNS     41.0 ps  TNS        0.0 ps  hold WNS     31.0 ps
   route_repair FF  setup WNS    238.6 ps  TNS        0.0 ps  hold WNS     -1.4 ps
   route: detailed routing ended with 8428 violations, kept for sign-off
   final clk_core SS  insertion  598.1 ps  skew 103.8 ps  sinks  2608  budget 595 / 30 ps
   final SS  setup WNS   -100.0 ps  TNS     -520.7 ps  hold WNS     31.5 ps
   final FF  setup WNS    236.2 ps  TNS        0.0 ps  hold WNS    -11.4 ps

The table compares it with top-18.

=============================== ========== ==========
Figure                          top-18     top-25
=============================== ========== ==========
Hold buffers, tree stage        2,885      2,469
Global route overflow           4,942      3,994
Router violations, pass 1       23,775     20,821
Router violations, pass 2       10,591     8,961
Router violations, pass 3       10,221     8,428
of them in the spine            9,338      6,766
Setup at SS, final              -114.3 ps  -100.0 ps
Hold at FF, final               -7.5 ps    -11.4 ps
Cells, routed                   18,837     18,695
=============================== ========== ==========

Of the 1,057 violations outside the spine and its corridors, 867 lie in
the link strips, 735 of them 0.3 um from the die's west and east edges,
beside the link pins. The
mesh, now laid out from the spine's centre line (commit 86f5a80), put a
VSS strap 0.54 um from each edge, and its via stacks to the rails block
the pins' access (shorts and cut spacing of VSS against ``link_data``
nets). Top-18's mesh, laid out from the core's edge, had its edge strap
at 1.0 um, and top-18 left 68 violations outside the spine and its
corridors. Commit e6c0a66 narrows the link
strips from 6.0 to 5.4 um, which moves the outermost straps to 5.35 um
from the edges, and regenerates the partition's feed points. That has
run to the floorplan stage only, where the partition's IR check on the
new feed points reads 0.32% (VDD) and 0.28% (VSS).

4 Sign-off of top-25
====================

The whole sign-off ran on the final database in the run's checkout, with
part-16's sign-off report beside it. It gave SIGNOFF FAIL with 20 checks
passed; lock was not applicable, because the checkout had no locked
limits beside it.

============ ======== =================================================================
Check        Verdict  Main figure
============ ======== =================================================================
slack        open     setup -100.0 ps at SS in func (14 endpoints, TNS -0.52 ns), hold -11.4 ps at FF in both modes (11 endpoints)
electrical   open     263 pins over the 0.32 ns slew limit at SS, worst 0.493 ns, on lane row cells
clocks       open     clock pin slew 135.0 ps at TT on 65 of 2,712 pins (limit 60 ps)
lvs          open     254 shorts from the router's violations, one of them VDD to VSS
routing      open     the router's 8,428 violations
drc          open     16 of 19 rule items fail on the 205 windows that the deck ran, among them 4,043 M4.W.3 markers on the register files' pins
ir           fail     passes (VDD 1.20%, VSS 1.48% against 1.6%); fails because the pending row of top-18's miss was left
crossings    fail     a scan chain ends on the first stage of the register port's core-ready synchronizer
record       fail     the run's figures were not recorded
levels       pass     (failed in top-18's first run)
============ ======== =================================================================

The crossings miss is new. Timing-driven global placement had put four
buffers on the core reset ahead of that synchronizer, and the scan
stitch's search for synchronizer stages, four levels deep, did not reach
the reset through them, so the stage was taken for a plain register and
ended the chain's clk_reg segment. The search now walks through buffers
and inverters without counting them (commit e675018). In a placement of
the top with the change the stage lies inside its segment, and the
partition's placed database is the same file as before.

5 Own checks of top-25
======================

The project's checks ran on the final netlists and layouts of top-25 and
of part-15, whose files part-16 reproduced, except the scan and Vt
checks. Those were started without ``CHECK_STAGE=6_final`` and read the
top's placed netlist and scan definition, which a placement of commit
e675018 had rewritten in the same build folder minutes before, so their
rows stand for that placement and not for top-25 (run top-27, section
6). Top-25's final netlist has 18,695 cells, 17.2% of them SLVT.

======================== ======== ==============================================================
Check                    Verdict  Figure
======================== ======== ==============================================================
scan shift, top          --       withdrawn: ran on a later placement (8 chains passed there)
SLVT share, top          pass     17.2% of 18,695 cells (limit 28%), counted later; 19.2% of 14,775 on the later placement
rules, top               fail     74 clock trunk nets off M6-M7 beyond pin access; padding and M7 reserve clean
flat timing              fail     setup -101.06 ps at SS in func, hold -11.83 ps at FF in both modes
clock hierarchy          fail     clk_core at SS: insertion 488.6 to 597.5 ps (target 595), skew 108.9 ps (target 100)
idle power ratio         pass     14.2% (idle 9.460 mW, load 66.441 mW, standard cells at TT, target 15%)
IR sum                   pass     VDD 0.318% + 1.197% = 1.516%, VSS 0.281% + 1.481% = 1.761% (limit 2% each)
======================== ======== ==============================================================

The reset check was not run again, since it simulates the synthesized
netlists, which top-25 shares with top-18. The top's own registers had
66.3 ps of skew at the tree stage and 103.8 ps on the routed wires, which
take detours in the spine, so the top's tree is the late end of the
hierarchy's skew, as in top-18.

4 What is left in the spine
===========================

A count of the nets that cross the middle of each row in top-21's tree
database, each named by the registers and pins that it reaches through
buffers and unnamed logic, gives the following.

============================== ======== ========
Nets crossing the row's middle Row 1    Row 2
============================== ======== ========
lane chains                    447      450
register bus                   158      128
lane picks                     68       47
head status and pops           64       72
top register block             38       2
scan                           24       18
output stage                   2        36
other                          28       55
total                          829      808
============================== ======== ========

The lane chains hold their 384 bits and the buffered pieces of them. The
register bus is the largest share that the RTL could shrink: one copy of
the request (53 wires) and of the answer (33 wires) crosses each row, and
the partitions' own ``cfg_`` pins lie across the middle of their inner
edge. Row 2's spine also keeps 2,224 cells, 646 of them unnamed logic of
the merges and 299 hold buffers.

6 Top-26: the narrower link strips, one routing pass
====================================================

Top-26 ran the flow of commit 87bb542 (5.4 um link strips, the scan
stitch's deeper search) from the floorplan to the first detailed routing
pass, on part-15's views, with synthesis held and the route cut to one
pass in the run's checkout. It checks the edge straps, not the whole
route.

=============================== ========== ==========
Figure                          top-25     top-26
=============================== ========== ==========
Setup after placement, SS       +8.8 ps    -10.5 ps
Setup after the tree, SS        +93.0 ps   +82.2 ps
Hold buffers, tree stage        2,469      2,643
Global route overflow           3,994      4,715
Setup after the route's repair  +41.0 ps   +34.0 ps
Router violations, pass 1       20,821     20,929
of them within 1 um of the edge --         0
in the link strips              867 (3)    182 (1)
=============================== ========== ==========

The bracketed figures give the passes after which the strips were
counted. No violation lies beside the link pins any more. The global
route overflowed 721 more than top-25's, on a floorplan whose partitions
sit 0.594 um further west. The congestion reports of both runs, summed by
row and by area, place the difference as follows.

============== ========== ========== ==========
Row            Area       top-25     top-26
============== ========== ========== ==========
row 0          spine      106        173
row 0          corridors  174        234
row 1          spine      46         155
row 1          corridors  404        815
select band    partitions 0          108
row 2          corridors  2,473      2,193
row 2          partitions 0          180
other                     575        643
total                     3,778      4,501
============== ========== ========== ==========

The reports list 3,778 and 4,501 of the totals' 3,994 and 4,715. No gcell
within 8 um of the die edge overflows in either run, so the link strips do
not add to the overflow. The new overflow over the partitions lies at x =
113 to 122 um at the select band's height, beside the west end of the
select region, where top-25 had none, and row 1's corridors took twice
top-25's, while row 2's corridors took 280 less. Every input change moves
the global placement, and top-26 also has the deeper scan stitch, so the
difference is read as a new placement of the select's logic and row 1's
spine cells, not as an effect of the strips; the placements themselves
were not compared cell by cell.
