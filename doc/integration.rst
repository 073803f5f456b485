.. ===========================================================================
.. integration.rst : chip integration notes for Oskaloosa-SDU
.. ===========================================================================

##################################
Oskaloosa-SDU integration notes
##################################

Oskaloosa-SDU is delivered as the hardened top ``sdu_top``, about 301 x 317 um
(Oskaloosa-SDU specification, section 5.4), with eight copies of the partition
``sdu_part`` inside. Around it the chip provides three mutually asynchronous
clocks, three resets, the fast-control strobes, a register master and, for
each of the four regions, a receiver that returns credits. The ports and registers are defined in the Oskaloosa-SDU
interface datasheet and the design in the Oskaloosa-SDU specification.

1 Clocks and port timing reference
==================================

The port budgets of the block are referred to the mean clock arrival at its
port registers (Oskaloosa-SDU specification, section 4.3). Each outside
register that exchanges data with a port must therefore be clocked in step
with that arrival. Chip integration balances the clock of the receiver of
``route_`` and of the senders of ``credit_``, ``fc_``, ``link_`` and ``reg_``
to the block's insertion delay from the clock pin to its port registers. The
ranges below are the arrivals at every register of each clock, port
registers included, on the final netlists of runs part-28 and top-34 with
their extracted parasitics (flat clock check). That layout is not signed
off, so the values can still move. The clk_reg figures are the flow's
own clock report at the top, which has no TT corner.

========== ==================== ============ ================ ================ ================
Clock      Ports                Budget       SS               TT               FF
========== ==================== ============ ================ ================ ================
clk_core   route\_, credit\_,   595 ps       428.7 to         318.2 to         256.1 to
           fc\_                               516.5 ps         402.7 ps         338.5 ps
clk_link   link\_               none set     380.4 to         286.8 to         233.8 to
                                             425.7 ps         322.2 ps         265.5 ps
clk_reg    reg\_                none set     62.4 ps          not measured     37.6 ps
========== ==================== ============ ================ ================ ================

All 24 links share the one ``clk_link`` pin, so every link's words must
arrive synchronous to that clock. The three clocks need no phase relation.
In the shift mode all three are driven at 100 MHz from one source.

2 Reset sequencing
==================

Each reset is synchronized inside the block and may be asserted and released
at any time. Its clock must run while it is asserted, because every register
is reset synchronously. The minimum lengths are given below.

=========== ============================ ============================================
Reset       Minimum length               Clocks that must run
=========== ============================ ============================================
rst_core_n  128 clk_core cycles (116 ns) clk_core, with clk_link and clk_reg for the
                                         crossings that observe it
rst_link_n  32 clk_link cycles (100 ns)  clk_link and clk_core
rst_reg_n   16 clk_reg cycles (160 ns)   clk_reg and clk_core
=========== ============================ ============================================

The block is started in the following order:

1. Start the three clocks and the fast control.
2. Assert the three resets for at least their minimum lengths. They may be
   released in any order.
3. Program the registers as given in section 4.
4. Make each receiver discard the beats of any earlier run and wait until it
   has no credit return in flight.
5. Set run.

Run is set once after each core reset. A later write to CONTROL is ignored
and counted in RUN_IGNORED, so a new run needs ``rst_core_n`` and the whole
sequence again. Credits are loaded when run rises, and returns that arrive
before run are ignored. A receiver that still holds beats of the earlier run
at that point could therefore be overrun.

A reset of one domain alone has the effects given in the Oskaloosa-SDU
interface datasheet, section 9. After ``rst_link_n`` alone the registers and
run are kept, and crossings are released by timeout until the links lock
again. After ``rst_reg_n`` alone the master must repeat any write that was in
flight. A register access that is not yet acknowledged when ``rst_core_n`` is
asserted is performed after the core reset, and ``reg_ack`` can still rise up
to about three ``clk_reg`` cycles after the assertion.

The local crossing counters count from the first ``fc_orbit_reset`` after
reset. The strobes must be timed so that the data of crossing *c* arrives
while the counter lies between *c* and *c* + TIMEOUT. When run rises, the
block starts at the counter's crossing, so the stubs of the crossings just
before it, which are still on their way, are counted as late.

3 Credits and age limits
========================

One credit stands for one beat. CREDIT_LIMIT[*r*] (at most 255) must not
exceed the receiver's buffer in beats, and the receiver returns one credit
for each beat that it has taken, never more. Full rate needs CREDIT_LIMIT to
cover the credit loop, which is 6 cycles in the block (Oskaloosa-SDU
specification, section 3.1) plus the receiver's cycles from a beat at its
input to the credit return. The default of 16 allows 10 cycles in the
receiver.

A region enters discard when its current crossing is more than AGE_LIMIT
crossings behind the local counter. AGE_LIMIT is a 10-bit field, at most
1,023. A crossing is therefore discarded before its age reaches half an
orbit (1,782 crossings), beyond which its number would read as a future
crossing. AGE_LIMIT should exceed each partition's TIMEOUT by at least 16
crossings, so that releases by timeout alone, while a link is down, do not
put a region into discard. The defaults (1,000 and 100) keep this margin.

While an enabled link sends nothing, every crossing of its partition waits
TIMEOUT crossings for its release, and through the merges every partition
falls behind by as much. The deskew buffer of each live link must then hold
TIMEOUT crossings of its data. A release by timeout frees each crossing no
later than a link lagging by TIMEOUT crossings would, so a silent link costs
the other links nothing while TIMEOUT is greater than the largest lag of a
link's data behind the local counter and at most the skew tolerance at the
load for PS links (Oskaloosa-SDU specification, section 6.4). A larger
TIMEOUT can make the live links drop their excess stubs, counted in
DROPPED, until the silent link is disabled. The
default TIMEOUT of 100 is too large for this. Measured on the design with
the bench's sustained load, which deals the 20 stubs of each crossing of a
partition to its links in turn, and one of the 24 links silent, the eight
partitions dropped 34,656 of 61,198 stubs with TIMEOUT 100 and none with
TIMEOUT 22. The tolerance is derived for every placement of the stubs that
the load allows, and that placement is one of them.

4 Register programming order
============================

The registers are programmed in the order below. Addresses and fields are
given in the Oskaloosa-SDU interface datasheet, section 8.

===== ==================================== ==============================================
Step  Registers                            Note
===== ==================================== ==============================================
1     PHI_LO, PHI_HI, link constants and   the first stubs are then converted with their
      TIMEOUT of each partition            final values
2     AGE_LIMIT and CREDIT_LIMIT of the    CREDIT_LIMIT takes effect when run rises
      top
3     LINK_ENABLE of each partition        enabled links start hunting for the block
                                           boundary
4     STATUS of each partition             poll until every enabled link shows lock,
                                           which can take up to about 13 us
                                           (Oskaloosa-SDU specification, section 2.1)
5     CONTROL bit 0 of the top             after the receivers are ready (section 2).
                                           STATUS bit 8 of each partition then shows run
===== ==================================== ==============================================

Windows and link constants may be changed while data flows. A stub in flight
is then converted with either the old or the new value.

5 Scan
======

The top has 8 scan chains from ``scan_in[7:0]`` to ``scan_out[7:0]``. Chain
*k* threads the top's own segment *k* and then chain *k* of each of the eight
partitions (Oskaloosa-SDU specification, section 4.5). ``scan_en`` is held at
1 while shifting and at 0 in the functional mode. Shifting runs at 100 MHz,
with all three clocks driven together. The resets may take any value while
shifting, because they act on the functional data path only. The order and
length of every chain, with its lockup latches, are given in the scan
definition of the hand-off. On the layout of runs part-25 and top-32 the
chains shift 3,583 to 3,588 cycles each, through 316 to 319 of the top's own
cells and eight partition chains of 408 to 410 cells.

6 Power
=======

The block has one VDD and one VSS rail. Its grid assumes bumps on a 50 um
grid for each rail over the whole die, with the VDD and VSS grids offset by
half a pitch in both directions, each pad of 16 um over three M9 straps of
its rail and wholly on the die: VSS columns at x = 52.35 to 252.35 um, one
of them over the merge spine, with rows at y = 35.785 to 285.785 um, and
VDD columns at x = 24.85 to 274.85 um with rows at y = 10.785 to
310.785 um, 42 VDD and 30 VSS bumps. M8 and M9 are fully taken by
the block's mesh of 1.5 um straps at 5 um a rail. The chip's bump grid must be at least as
dense over the block. The static drop of 2% a rail is shared as 0.4% in the
partition and 1.6% at the top (Oskaloosa-SDU specification, section 5.7). The
partition's share holds only while its M6 straps are fed every 10.8 um a
rail by the top's M7 straps, so the partition is not placed in another
design without such a mesh. The chip may route over the block only in the
twenty reserved M7 stripes of the Oskaloosa-SDU specification, section 5.6.

The power figures are listed below.

========================== ================================== ==============================
Item                       Figure                             Source
========================== ================================== ==============================
128x64 SRAM                1.6 mW each, 24 in all, 38.4 mW    requirements, full load
64x64 SRAM                 1.0 mW each, 32 in all, 32.0 mW    requirements, full load
all SRAMs                  70.4 mW                            sum
standard cells, sustained  61.3 mW at SS                      workload run of the testbench,
                                                              runs part-31 and top-38
standard cells, idle       13.7 mW at SS, 22.3% of the        idle run of the testbench,
                           sustained figure (at most 15%),    runs part-31 and top-38
                           5.7 mW of it leakage
static IR drop, VDD        1.543% of 0.63 V at SS (0.395%     sign-off's ir check at each
                           partition, 1.149% top)             level, runs part-31 and top-38
static IR drop, VSS        1.844% of 0.63 V at SS (0.325%     sign-off's ir check at each
                           partition, 1.520% top)             level, runs part-31 and top-38
========================== ================================== ==============================

The idle figure misses the 15% of the requirements. Leakage at SS is 41%
of it, and most of that leakage is in the partitions' SLVT cells.

7 Hand-off views
================

The views of both levels are written by ``make handoff`` after ``make
signoff``, from the same build folder, into ``build/handoff/sdu_top`` and
``build/handoff/sdu_part``. Each view is read from sign-off's layout or from
the flow's final stage. The target stops unless the sign-off of each level
ended in PASS or OPEN and the databases, abstracts and constraints that it
reads are the ones whose hashes sign-off recorded.

The views and the command that builds each are listed below. LEVEL stands
for ``sdu_top`` or ``sdu_part``, MODE for ``func`` or ``shift`` and CORNER for
SS, TT or FF.

=============== ================================ ===============================================
View            File under build/handoff/LEVEL   Built by
=============== ================================ ===============================================
GDS             ``gds/LEVEL.gds``                ``scripts/handoff_gds.py``, which copies the
                                                 flow's ``6_final.gds`` once every partition
                                                 cell in the top matches the partition's GDS,
                                                 and merges that GDS in where it is missing
LEF             ``lef/LEVEL.lef``,               the flow's routed abstract
                ``lef/sdu_part.lef.keepout``     (``flow/lib/abstract_routed.tcl``) for the
                                                 partition, with the keep-outs that the next
                                                 level must turn into routing blockages, and
                                                 ``write_abstract_lef`` in
                                                 ``scripts/handoff_views.tcl`` for the top
Liberty         ``lib/LEVEL_CORNER.lib``         the flow's routed abstract for the partition
                                                 and ``write_timing_model`` in
                                                 ``scripts/handoff_liberty.tcl``, one session
                                                 a corner, for the top, both marked as
                                                 estimates by ``scripts/handoff_liberty.py``
netlist         ``netlist/LEVEL.v``,             ``scripts/handoff_views.tcl`` from sign-off's
                ``netlist/LEVEL_physical.v``     layout, the first without taps, fillers and
                                                 decaps and equal to sign-off's netlist, the
                                                 second with them
SPEF            ``spef/LEVEL_CORNER.spef``       sign-off's extraction at each corner, copied
SDC             ``sdc/LEVEL_MODE_CORNER.sdc``    ``scripts/handoff_sdc.tcl``
scan definition ``scan/LEVEL_scan.txt``,         ``scripts/handoff_scan.py`` from the flow's
                ``scan/LEVEL.scandef``           scan definition and the final netlist
Tcl files       ``flow/LEVEL/*.tcl``,            copied from ``flow/`` of the repository
                ``flow/lib/*.tcl``
=============== ================================ ===============================================

Each SDC reads without the sign-off helper or any file outside the hand-off,
but holds for its own corner only. Its port delays are the budgets of
``constraints/LEVEL.sdc`` plus the clock latency at the register that each
budget refers to, the late latency in ``-max`` and the early one in ``-min``,
as measured on the final layout with the corner's SPEF. The file's header
lists that latency and the mean latency at each clock's registers. Before
the file is kept, it is read alone in a session of its own, and every port
path must time within 0.05 ps of the slack that the block's SDC gives.

The top's timing model is written from its functional SDC less
``set_driving_cell``, because ``write_timing_model`` counts the clock port's
driver into every arc. Every Liberty view of both levels is marked in its
header as an estimate, because the SRAMs have a typical model only (section
8). The scan definition lists each chain's ports, length, inversions, order
and lockup latches as traced in the final netlist, and the settings of the
shift mode from its SDC. The trace must follow the flow's scan definition
cell by cell, and every scan enable must come from the port that the shift
mode holds.

The manifest and its check are made by the targets below.

================================ =================================================
Target                           Action
================================ =================================================
``make handoff``                 empties ``build/handoff``, writes every view and
                                 lists them in ``build/handoff/manifest.txt``
``make handoff-manifest``        writes ``doc/handoff_manifest.txt``, the path,
                                 size and MD5 of every view, from the hand-off
                                 folder
``make handoff-manifest-check``  lists each view of the hand-off folder that
                                 differs from ``doc/handoff_manifest.txt``, and
                                 fails if any does
================================ =================================================

8 Estimates
===========

The following figures rest on estimates or on models that are not full
views:

* Every SRAM path at the SS and FF corners is timed with the kit's typical
  SRAM views and a 10% derate, because the kit has no other.
* SRAM power is the full-load figure of the requirements, not a simulated
  one.
* The SRAMs are the kit's abstract macros, and their behaviour in simulation
  comes from the project's own models.
* The top is timed with the partition's timing model. Flat timing across the
  two levels is checked by a project script.
* Areas, insertion delays, chain lengths and power are estimates until they
  are measured. The cell counts are those of the first synthesis, before scan
  insertion and repair.
* The skew tolerance at the sustained load, for the worst placement of the
  stubs on the crossings of a block, is derived and measured in the
  Oskaloosa-SDU specification, section 6.4.
* The drop at the top assumes the bump grid of section 6.
