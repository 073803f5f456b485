.. ===========================================================================
.. design_review.rst : findings of the design review and their cover
.. ===========================================================================

##################################
Oskaloosa-SDU design review
##################################

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show, each with its
failing case (R1 to R7). A second review put six further cases to the
refined design (C1 to C6). A third review put the floorplan and grid
changes of the first full pass (the partition's M6 corridor, the M7
reserve between mesh straps and the denser partition grid) to a reader who
had no part in them (F1 to F5). A fourth review put the register bus rows,
the select band, the wider corridor and its keep-out file to a reader who
had no part in them (G1 to G7). A fifth review put the partition's
shortened corridor straps, a new offset of the top's M7 mesh, the merge
marker's move to the end of the lane chain and the flat check's shift-mode
exception to a reader who had no part in them (H1 and H2). It proved the
marker change equivalent on every register and output, and found no fault
in the straps or the exception. A sixth review put a proposed
change, which moves the lane chain from the spine into the partitions, to
a reader who had no part in it (I1 to I8). Its path delays are estimates
from the kit's tables without placement. The change was built in commits
549b0c2 and 70f753a, and a seventh review put the built change, its
floorplan and constraints to another reader who had no part in it (J1 to
J6).

The findings are listed below with their fixes and the testbench run or
check that covers each of them.

====================== ======================================== ======== ============================================ ======================
Finding                Failing case                             Severity Fix or reason for none                       Covered by
====================== ======================================== ======== ============================================ ======================
R1 deskew write rate   At 5 stubs a crossing a link a 2S block  high     An entry holds two stubs, and two stubs      bench run dense,
                       of 40 stubs completes 1.78 stubs a word           that complete in the same word share one,    bench run workload
                       for 23 words against one write a word.            so one write a word keeps up without a
                       The backlog reached 17 entries (27 at 63          staging buffer.
                       stubs), and about a third of each
                       block's stubs were dropped.
R2 stale heads         With head_pop registered, the select saw high     head_pop stays registered. The partition     bench run merge,
                       a popped marker again one cycle later,            also drives the status of the entry behind   partition slack check
                       sent a second marker beat and popped              the head, which the select judges after a    (part-06); flat timing
                       entries it had not seen. Masking the              pop. A three-entry output buffer and a lane  of the routed levels,
                       popped partition halved its rate, and a           select delayed two cycles complete it.       all head paths met at
                       combinational pop did not fit 909 ps.                                                          SS (top-10)
R3 corrupted header    A locked link received header 1000 with  high     Each header is checked against the expected  bench run errors
                       bit 10 flipped (2024). Its stubs waited           crossing. A failing block is dropped and
                       as crossings 2024 to 2031, the FIFO               counted, its marker carries the expected
                       filled, the link dropped everything for           crossing, and two failures in a row lose
                       about 1,024 crossings, and the next good          lock.
                       header also failed.
R4 run written twice   Run fell with partitions 0 and 5 three   medium   Run rises once after each core reset. Later  bench run run
                       crossings apart and rose again. Their             writes are ignored and counted, and a
                       marker sequences stayed offset, so the            restart needs rst_core_n.
                       merge paired crossing c of one with c -
                       3 of the other until a core reset.
R5 skew tolerance      With the block marker after word 63, a   medium   The marker follows the block's last stub.    bench run skew
                       link passed a crossing only at the end            The tolerance counts the entries that a
                       of its block. At the plan's 20 crossings          block takes, two stubs to an entry only
                       of skew each on-time link dropped 310 of          when both complete in the same word, and
                       1,600 stubs.                                      is stated for each module type with its
                                                                         load and for the worst placement of a
                                                                         block's stubs on its crossings
                                                                         (Oskaloosa-SDU specification, section
                                                                         6.4).
R6 long credit stall   A region held without credit for 1,900   medium   A region whose current crossing falls more   bench run credit
                       crossings found its waiting data more             than AGE_LIMIT behind the local counter
                       than half an orbit old. Every stub was            discards and counts beats (made age-based by
                       dropped as late and nothing left for              C5).
                       about 1,680 more crossings.
R7 IR split            The partition was signed off fed over    high     A mesh of M7 straps every 10.8 um a rail     ir check at the via
                       all of its M6, while the chip feeds it            crosses each partition M6 strap, with M8 and points (part-06 to
                       at via stacks 90 um apart. The drop               M9 meshed at 5 um and bumps at 50 um. The    part-11); IR sum
                       along M6, about 10 mV, was counted at             partition's drop is measured fed at those    check (top-10, not
                       neither level, and the top's 1.6% did             via points.                                  met)
                       not close with feeds 64 to 90 um apart.
C1 stale deskew data   Entries written before run, or by a      high     Every deskew entry, the prefetch included,   bench run run,
                       disabled link, stayed in the FIFO. After          is read and discarded while run is 0 and     bench run fault
                       run their crossing numbers could read as          while the link is disabled.
                       later than the current crossing, so old
                       stubs were released as data of the next
                       orbit.
C2 port reference      With 595 ps of insertion counted from    high     Port budgets refer to the mean clock arrival port-budget
                       the clock pin, no route output could              at the port registers, and the receiver's    constraints
                       meet a 450 ps output delay in 909 ps.             clock is balanced to the block's tree. The   (at_mean_arrival),
                                                                         insertion delay per corner is stated in the  sign-off clocks
                                                                         hand-off.                                    check (part-06)
C3 wrong marker        After a credit stall, discard began in   high     Discard ends only at a crossing boundary.    bench run credit
                       the middle of a crossing. The stubs               The crossing that was cut is closed by its
                       already sent were followed by the marker          own marker with the truncated flag.
                       of a later crossing, so the receiver
                       filed them under that crossing.
C4 marker overflow     During a long stall a marker took the    high     The FIFO is never written when full. A       bench run credit,
                       last entry of a deskew FIFO. The next             marker that finds no room waits in a         bench run skew
                       block's marker was written into the full          pending-marker register, and a newer marker
                       FIFO over unread entries.                         replaces it with the counts carried over.
C5 slow credit trickle Credits returned just often enough to    medium   Discard is decided by the age of the current bench run credit
                       stop the no-credit timer, while the               crossing against the local crossing counter.
                       region fell further behind until its
                       crossings aged past half an orbit.
C6 credits after reset A core reset alone restored the full     medium   Credits are loaded when run rises and        bench run reset_each,
                       credit count while the receiver still             earlier returns are ignored. The integration bench run credit
                       held beats of the earlier run, so the             notes require the receiver to be empty with
                       receiver could be overrun.                        no credit in flight before run.
F1 corridor over SRAMs A 20 um corridor reached 2.9 um over     high     The corridor ends 1 um east of the queue     run part-06 (0
                       the east queue SRAMs, where M6 is the             stack, whose head strip was widened to 24    overflow), run
                       only horizontal layer, and the                    um for a 23 um corridor, and the floorplan   part-08
                       partition's route overflowed there.               script stops if it would reach the stack.
F2 M6 strap width      0.576 um is not in the kit's M6 width    medium   The straps are 0.544 um.                     run part-06 (drc
                       table.                                                                                         passes)
F3 grazing strap       An M5 strap straddles the east edge of   low      None yet: six full straps of the rail still  run part-06 (ir
                       the mirrored deskew SRAM and gets no              land on that SRAM, and the drop is within    passes)
                       via there (88 PDN-0195 warnings).                 the share.
F4 reserve spacing     Snapped into the gaps between mesh       low      Kept: the requirement asks for equal         floorplan check
                       straps, the reserve stripes are 10.8 to           stripes of a fifth of the tracks, and every
                       16.3 um apart.                                    strap of the mesh is worth more than equal
                                                                         spacing.
F5 stale feed points   The committed feed points do not follow  low      make feed-points writes them from both       feed-point check in
                       a later change of either floorplan.               floorplans, and make check-feed-points       CI (fails on a moved
                                                                         compares the committed files with them.      bump)
G1 die aspect          The select band made the die 300.2 x     high     Link strips of 6.0 um, south band 10.8 um,   floorplan check
                       325.4 um, 0.923 against the floorplan             north band 18.1 um and a select band of
                       check's 1 +- 0.06.                                6.48 um give about 302.2 x 319.1 um, 0.947.
G2 select region check The floorplan check looked for the       medium   The check now finds the 32 head_pop          floorplan check
                       select region in the placed DEF, but the          registers between the second and third
                       region is dissolved after global                  rows of partitions.
                       placement, so the check could not pass.
G3 queue stack check   The 24 um head strip moved the west      medium   The stacks must lie in the east half, since  floorplan check
                       queue stack to x 80.3 um, under the               the head strip under the corridor lies east
                       check's 82.2 um.                                  of them.
G4 scan after moves    Chains are stitched before the row cells medium   The placement stage now moves the row cells  run top-08 (scan
                       move, so 471 chain links follow moved             through a block's hook ahead of the stitch,  stitch, floorplan
                       cells and 64 cross the band's cut.                each to the height of its partition pins.    check)
G5 control region      Held in the south band, the top          medium   The control region was dropped; it had       run top-06 (x7),
                       registers and crossing counter stretched          brought no routing gain (40,571 to 40,663    run top-07
                       the discard counters and the age check            in the trials).
                       over half the die (23 ps at placement).
G6 stale documents     Access time "about five" clk_reg cycles  low      Five or six cycles, and the cfg budget's     review of the text
                       is six for the northern rows, and the             reason now names the row stage.
                       cfg budget named a wire to the bridge.
G7 dead bus stages     Kept whole, each bus row registered all  low      The bus rows are no longer kept whole, so    synthesis of run
                       eight request bits, 12 of them without            synthesis removes the unused stages.         top-07
                       a load.
H1 mesh offset drop    Two M7 straps across the spine instead   medium   The offset change was withdrawn, and the     top-12 trials
                       of three moved the partitions' feed               spine keeps its three straps.
                       points and raised the partition's VDD
                       drop from 0.28% to 0.35%, with the spine
                       rails' stacks up to 8.7 um away.
H2 stale feed counts   The specification gave 325 feed points   low      The specification gives the current counts   review of the text
                       a rail, the file now holds 276 and 299.           (276 VDD, 299 VSS).
H3 reset texts         The partition's reset register and       low      The texts were corrected. The register and   bench, a directed
                       converter gates left nine texts stale,            gates themselves were found correct: every   reset trace from
                       among them the port table's reset entry           gated register is read only behind its valid unknown state (1 to
                       and the cycles of link_reset_seen.                bit, and every core register still sees a    128 cycles), run
                                                                         reset edge.                                  part-15 (gatesim,
                                                                                                                      equiv, reset check)
H4 new gate level      The converter's gates add a clock level  medium   The tree's skew rose from 43.8 to 62.3 ps at run part-15 (tree and
                       below the pipeline branch, so its direct          SS, over the flow's 50 ps budget, and hold   final stages, sign-off
                       stage paths and q_entry into the queue            met at every corner after the ECO (+2.0 ps   slack and clocks)
                       SRAM face new skew.                               at FF). The skew through the hierarchy waits
                                                                         for a routed top.
H5 spine demand        About 850 nets cross each row of         high     The corridors' M6 is not the limit (a        runs top-13 to top-30
                       partitions in the spine, 384 of them              smaller reserve gave more overflow), and
                       lane chain bits, against about 600                moving the pick inverters to their rows
                       vertical tracks, so every top route               changed the count little. Placement regions
                       overflows in and beside the spine.                for the output stage and the register port
                                                                         took the overflow from 4,942 to 3,994, and
                                                                         row 2 keeps most of it. With the lane row
                                                                         modules removed, the global route overflowed
                                                                         130 against 4,715 (run top-28), so the lane
                                                                         chain moved into the partitions (I1 to I8,
                                                                         J1 to J6). The placed top then overflowed 95
                                                                         to 286 times, in the select band and on one
                                                                         scan net (runs top-29 and top-30), and was
                                                                         not built further.
I1 pick path           With the lane chain in the partitions,   high     The stage 1 picks go to the partition and    route regression
                       the stage 2 pick passes the partition's           are registered there, one copy for every 12  (commits 549b0c2,
                       port buffer and fans out to 48 gates.             bits, on a gate that opens on the pin's pick 70f753a); lane paths
                       For region 0 of u_part_0 it reaches the           or a held copy (about 770 ps).               after the partition's
                       lane register at 833 to 862 ps against                                                         route still miss
                       about 810 ps.                                                                                  (part-23, part-24)
I2 chain budgets       One input and one output delay for       medium   As built, port delays split the cycle pin to partition SDC and
                       lane_in and lane_out must cover the               pin (lane_in 110 ps in, lane_out 649 ps      sign-off port rows;
                       chain's latest arrival (u_part_3, about           out), which gives the feedthrough 150 ps and flat timing on a
                       418 ps) and longest remainder (u_part_0,          the pick copies 260 ps, each less the        routed pair not yet
                       about 556 ps), which leaves -92 ps for a          uncertainty. lane_in is not buffered, and    run
                       feedthrough that needs 113 to 133 ps.             flat timing closes the chain.
I3 late check          A compare of the chain's OR of the       medium   Both ORs are registered and compared one     route regression;
                       crossings and of their complements after          cycle later, which the register port cannot  bench (MISMATCH stays
                       the last row takes about 181 ps, and the          see.                                         0)
                       check beat's path 855 to 1,007 ps
                       against about 810 ps.
I4 forced marker       Forcing lane 0 to the current crossing   medium   Lane 0 is forced to the stage 2 marker       route regression, all
                       sends {1, 105} for a truncated marker of          content, as the marker crossing is today,    twelve runs, credit
                       crossing 100, and after a stub beat in            and the check uses the stage 2 check         and discard runs
                       the cycle before a discarded marker it            crossing.                                    included
                       puts a crossing on route_data with
                       route_valid 00.
I5 check and valid     A check carried in the pick registers    medium   head_pick comes from registers that hold the route regression;
                       makes every marker beat leave with                pick or the check, the valid flags stay on   bench
                       route_valid 11. A separate flag that the          the picks, and stage 1's check joins the
                       pick gate's enable leaves out asserts no          pick gate's enable.
                       pick, so every marker counts as a
                       mismatch.
I6 partition tracks    M5 has a 0.048 um pitch, and the M5      medium   Regions 2 and 3 take the head strip and      runs part-23 and
                       straps block 52.5% of its tracks. The             regions 0 and 1 the queue channel, with the  part-24 (floorplan,
                       head strip has 229 free tracks for 384            M6 crossings counted before the change is    global route without
                       lane wires, so at least 250 lanes lie             built.                                       overflow in part-23)
                       west of the east queue stack and must
                       cross it on M6.
I7 partition outline   384 OR cells and 392 port buffers add    low      lane_in was left unbuffered (about 1.2 um    run part-23: 140.4 x
                       about 80 um2, which widens the outline            less), and the new outline is stated with    70.2 um, 9,856 um2
                       by about 2.4 um and the die by about 4.8          its reason. Sign-off wants a buffer at       against the 9,950 um2
                       um.                                               every input, so lane_in has one since run    goal; run part-26
                                                                         part-26, inside the same outline.            (sign-off electrical)
I8 M5 pin grid         The west column's M5 tracks lie 0.024 um low      Strip and spine widths are set so that both  top floorplan stops
                       and the east column's 0.012 um off the            columns meet the top's M5 tracks, and the    unless every partition
                       top's, and M5 wires may run only on the           floorplan stops otherwise.                   M5 pin is on a track
                       track grid.                                                                                    (runs top-29 and
                                                                                                                      top-30)
J1 lanes on stacks     The top's one-cut power stacks keep an   medium   The partition picks lane tracks at least     runs part-24 and
                       M5 pad under every M7 strap in the                0.107 um from the stack columns (every 5.4   top-30 (floorplan)
                       select band's rows. Ten lanes a column            um from the spine's centre), and the top's
                       lay within 0.107 um of one and had to             floorplan stops on a lane pin on a pad.
                       jog on M4 and M6 through the select
                       logic.
J2 port budgets        Sign-off's configuration gave no input   medium   Rows for head_pick (0.25 ns in), lane_in     partition sign-off,
                       or output budget for head_pick, lane_in           (0.11 ns in) and lane_out (0.649 ns out, 14  sdc check (not yet run
                       and lane_out, so its sdc check would              fF) join the partition's sign-off            on the new ports)
                       fail on 776 ports.                                configuration.
J3 stale feed points   The committed feed points and bumps      medium   make feed-points writes both files from the  feed-point check in CI
                       followed the 139.752 um outline, 1.29 um          new floorplans.
                       off the new straps, and the partition's
                       drop was judged there.
J4 lane load           lane_in reads up to 11.9 fF and the band medium   lane_out was built for 14 fF. Since run      run top-30: no repair
                       adds 1.7 fF, against the 3 fF that the            part-26 lane_in has a port buffer            buffer on a lane net,
                       partition was built for, so the placed            (0.53 fF), and lane_out is built for 3 fF,   against 44 in top-29;
                       top buffered 72 lanes in the band.                the buffer and the band's wire. The bound    run part-26
                                                                         on lane_out's slew is the partition's
                                                                         electrical check.
J5 reset behind a beat A core reset clears the merge's stage 2  low      Each lane passes its column chain only with  route regression (no
                       flags one cycle before the partitions'            its own stage 2 valid flag.                  bench run resets right
                       copies, so a beat picked just before it                                                        behind a beat, so the
                       reached route_data with route_valid 00                                                         case itself is not
                       (338 region-cycles of 30,000 in the                                                            covered)
                       reviewer's random comparison).
J6 stale text          The specification called the pick gate a low      The text now gives the root gate and the     review of the text
                       gate among its registers and the                  region's real height.
                       register block region as tall as the
                       rows between the queue SRAMs.
====================== ======================================== ======== ============================================ ======================

Later work that changes the architecture is reviewed in the same way.
