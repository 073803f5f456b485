.. ===========================================================================
.. top_12_trials.rst : why the spine overflows, global-route trials
.. ===========================================================================

##############################################################
top-12 trials: the spine's overflow and the partition corridor
##############################################################

1 What was run
==============

The top's detailed route has not converged since the clock gating (4,625
violations after 15 passes in run top-11, most of them M3 shorts in the
spine). To find the cause without a five-hour route, the top was placed
from the RTL at commit f9edf53 on the views of run part-12 and routed
globally in a scratch session with the route stage's settings (layers M2
to M7, adjustment 0.25 and 0.05 on M7, the partition edge guards, four
overflow passes, congestion allowed). Each trial takes about ten minutes
from the floorplan. The overflow of such a trial on the placement of run
top-11 (10,038) was within 6% of the route stage's own after its clock tree
and repairs (10,635), so the trials rank floorplans as the stage would.

2 Where the overflow lies
=========================

In the baseline, 8,684 of the 11,278 overflow is horizontal, and nearly all
of it is on M6 within 14 um of the spine's two edges, over the partitions'
inner strips. The vertical overflow (2,594) lies in the spine itself. A
count of the nets that cross horizontal cut lines through the spine on the
placed database explains both. About 900 nets cross each row of
partitions, against about 650 vertical tracks on M3, M5 and M7 within the
spine's 12 um once the three mesh straps are counted.

The table lists the nets that cross a cut through the second and third
rows of partitions, by their source.

======================================== ================== =================
Source                                   Second row (y 135) Third row (y 197)
======================================== ================== =================
Lane chain (row outputs)                 398                396
Other logic                              140                97
Register bus rows (data, address, valid) 145                114
Marker check crossing                    48                 56
Partition head status and pop            70                 60
Lane pick copies                         8                  30
Scan, resets and lockups                 42                 46
======================================== ================== =================

The lane chain alone fills more than half of the spine's tracks, and its
width (two lanes of 48 bits for each of four regions) is set by the route
outputs. The rest climb to M7 over the partitions. The only layer by which
they reach it is M6 over the partitions' 23 um corridors, and there the
partitions' M6 supply straps (0.544 um of each rail every 2.7 um) take
half of the tracks. The jogs from the spine to M7 therefore run out of M6
first, and the router leaves the rest in the spine, where the detailed
route then shorts on M3.

3 Trials
========

Trial B is the baseline. C and D move cells out of the spine, E and F
change the partition's supply straps in its abstract only (a scratch edit
of the LEF, not a partition build). G is the partition floorplan change
that was committed, through a real partition floorplan and placement.

===== ====================================================== ======== ===== ========== ========
Trial Change                                                 Overflow M6    Horizontal Vertical
===== ====================================================== ======== ===== ========== ========
A     run top-11's placement (RTL of commit a88ac74)         10,038   7,296 7,836      2,202
B     RTL and flow at f9edf53, part-12 views                 11,278   8,256 8,684      2,594
C     B, register block in a south band region, output       17,610   8,967 9,635      7,975
      stage in a north band region
D     B, register file in the select band beside the         11,420   7,408 8,013      3,407
      select, register port south, output stage north
E     B, corridor straps 0.144 um wide, no partition M6      5,287    2,776 3,083      2,204
      wires in the corridor
F     B, every second strap pair stops at the corridor       5,737    3,296 3,660      2,077
G     F built by the partition floorplan (commit 746bd6d)    6,277    3,627 3,986      2,291
H     G, two mesh stack columns in the spine instead of      5,601    3,393 3,750      1,851
      three (not kept), marker after the last row
===== ====================================================== ======== ===== ========== ========

C and D empty the spine of cells. The spine's rows went from 58 to 64%
full to 28 to 42%, and the overflow did not fall. C added the register
block's links to the merges (credits, current crossing, event counts) as
new nets through the first two rows, and the vertical overflow tripled. So
the spine's overflow comes from the nets that pass through it, not from its
cells, and neither band change was kept.

E and F halve the overflow. F keeps the corridor straps at their width and
stops every second pair of them at the corridor's edge, so that the top's
M7 straps still meet a strap of each rail every 5.4 um there. Its M6
overflow fell from 8,256 to 3,296. F is what the partition floorplan now
does. G is that floorplan through the partition's own floorplan and
placement stages and its placed abstract. The placed abstract keeps out the
whole open band of the corridor, which the routed abstract does not, so G
was routed with the routed abstract's keep-outs of run part-12. G ends at
6,277 against F's 5,737. The two differ in their placements and in the
straps' ends, and the difference was not analysed further.

H changes the M7 mesh's offset from 1.0 to 8.9 um, so that two of its
straps cross the spine instead of three. Each strap's stacks at every rail
block M3 to M6 across its width. The vertical overflow fell from 2,291 to
1,851 and the total to 5,601. H also has the merge's marker after the
chain's last row, which takes 13 nets a merge off the spine's south half.
The offset was not kept. A review of the change repeated the partition's
drop analysis on the part-12 layout with sign-off's powers and resistances
(it reproduced sign-off's 0.27% and 0.32%) and found that the moved feed
points raise the partition's VDD drop from 0.28% to 0.35%. The spine's
rails would also reach a stack of their own net only within 8.7 um instead
of 5.4 um, which it estimated at about 11 to 12.5 mV along the rails
against the top's 11.2 mV share. With the IR sum already over its limit
(2.015% and 2.039%), the spine keeps its three straps.

4 Clock tree trials
===================

The placement of G with the marker change (commit 804ec9f) went
through the top's tree stage three times with the routed views of run
part-12, which stand in for the rebuilt partition's. In run top-11 the
registers below the gates of one branch had means up to 70 ps apart,
because the gates drive subtrees of 12 to 322 registers and the branch's
chain balances only their mean.

=========================================== ============ ========= ===========
Tree stage                                  Skew at SS   Links     Setup at SS
=========================================== ============ ========= ===========
gates of a row on one branch (as before)    85.3 ps      68        -101.9 ps
one branch and chain a gate                 59.0 ps      253       -151.4 ps
one branch a row, trim links before the     59.2 ps      64 + 50   -138.0 ps
early gates
=========================================== ============ ========= ===========

The links are the chains' and the trims' BUFx2 cells.

The setup figures are those of the tree stage before its repair, on
estimated wires. The third form is the one committed: it reaches the same
skew with a quarter of the extra links, which toggle at the full rate in
idle. Each trim link is a BUFx2 of about 18 ps.

5 Also found
============

The whole sign-off of run top-11 failed the sdc check on the scan inputs'
func-mode budget: 0.454 ns against at least 0.4545 ns. The SDC took half of
the 909 ps period in integer arithmetic. It now divides by 2.0.

6 Not done
==========

The top has not been routed on the rebuilt partition. The remaining
overflow (about 6,300 with the mesh as it was) is still in the spine and
its corridor, at the second row and at the select band. The partition's
drop with every second corridor strap pair stopped read 0.28% (VDD) and
0.32% (VSS) in the review's analysis of the part-12 layout, against 0.27%
and 0.32% before.
