.. ===========================================================================
.. specification.rst : units, clocks, floorplan and budgets of Oskaloosa-SDU
.. ===========================================================================

###############################
Oskaloosa-SDU specification
###############################

Oskaloosa-SDU is the stub unpacker and deskew core of a track-trigger back-end
ASIC. It takes stubs from 24 detector-module links, stores each link's stubs
with their full crossing number, releases them in crossing order, converts
their local fields into 48-bit sector coordinates and delivers them to four
processing regions. It is built on ASAP7 in two levels. The partition
``sdu_part`` serves three links and is hardened once and placed eight times.
The top ``sdu_top`` holds the per-region merge, the register port and the
distribution of clocks, resets and fast control.

Behaviour at the ports and registers is defined in the Oskaloosa-SDU interface
datasheet. This specification gives the structure that produces it and the
budgets that the implementation is held to.

1 Design
========

1.1 Data flow
-------------

Each link's words enter an unpacker on the link clock. The unpacker frames the
64-word blocks, extracts the stubs and writes each stub with its full crossing
number into the link's deskew FIFO, a two-clock 128x64 SRAM. After the last
stub of each block it writes one marker entry. On the core clock the
partition's aligner takes the stubs of the current crossing from its three
FIFOs and releases the crossing when all enabled links have passed it. The
shared converter turns each stub into sector coordinates and tags it for up to
two regions. Four route queues, one for each region, hold the converted stubs
and the end-of-crossing markers. At the top, one merge for each region takes
the current crossing's stubs from the queue heads of the eight partitions and
sends them, two a beat, against credits from the receiver. The popped stubs
reach the merges on two lane chains, one for each column of partitions, which
pass through the partitions from south to north.

The data flow is shown in figure 1.

.. code-block:: text

   Figure 1. Data flow of one partition and one region of the top

   link_*     +-----------+    +-------------+
   --(x3)---->| unpacker  |--->| deskew FIFO |---+      clk_link | clk_core
              | clk_link  |    | 128x64 SRAM |   |
              +-----------+    +-------------+   v
                                           +-----------+   +-----------+
                                           | aligner   |-->| converter |
                                           | 3:1       |   | 16x16 MAC |
                                           +-----------+   +-----------+
                                                                 |
                    head_*, lane_*  +--------------------+       |
   route_* <--- merge <-- (x8) -----| route queue (x4)   |<------+
   credit_* --> (top)               | 64x64 SRAM, heads  |
                                    +--------------------+

1.2 Figures
-----------

The figures below are used throughout.

========================== ==========================================================
Quantity                   Value
========================== ==========================================================
core clock clk_core        1.1 GHz, 909 ps, 27.3 ps setup and 8 ps hold uncertainty
link word clock clk_link   320 MHz, 3.125 ns
register clock clk_reg     100 MHz, 10 ns
crossing                   25 ns, 8 link words, 27.5 core cycles
block                      64 link words, 8 crossings
orbit                      3,564 crossings, numbered 0 to 3563
sustained load             20 stubs a crossing a partition (6.7 a link), a quarter
                           of them in two regions
partitions                 8, with LINKS = 3 links each, 24 links in all
SRAMs                      56, of which 24 are 128x64 (deskew) and 32 are 64x64
                           (route queues)
========================== ==========================================================

1.3 Levels
----------

The two levels are listed below.

========= ================ ====================== =============================================
Level     Instances        Clocks                 Contents
========= ================ ====================== =============================================
sdu_part  u_part_0 to      clk_core, clk_link     unpackers, deskew FIFOs, aligner, converter,
          u_part_7                                route queues, lane pass, registers, crossing
                                                  counter
sdu_top   one              clk_core, clk_link,    merges, register port bridge, top registers,
                           clk_reg                fast control, reset synchronizers
========= ================ ====================== =============================================

Partitions 0 to 3 form the west column from south to north and partitions 4
to 7 the east column. Scan flip-flops of ASAP7 have no asynchronous reset, so
all registers use a synchronous, active-low reset.

2 Partition units
=================

The units of the partition are listed below. Data flows from the outer (link)
edge to the inner (spine) edge, and the lane chain crosses the partition from
its south edge to its north edge.

====================== ======= =========== ====================================================
Unit                   Count   Clock       Function
====================== ======= =========== ====================================================
sdu_unpacker           LINKS   link        input register, framing and lock, stub extraction
                                           across word boundaries
sdu_deskew             LINKS   link, core  two-clock FIFO on a 128x64 SRAM, room rules,
                                           pending marker, two-entry prefetch
sdu_aligner            1       core        release rule, round-robin issue over the links,
                                           end-of-crossing markers, timeout
sdu_converter          1       core        link constants, pipelined multiply-add, region tags
sdu_route_queue        4       core        FIFO on a 64x64 SRAM, output buffer, head and
                                           popped-data registers
sdu_lane_pass          1       core        pick copies, lane AND-OR of the popped entries
                                           into the column's lane chain
sdu_part_regs          1       core        configuration, counters and status on the cfg\_ bus
sdu_crossing_counter   1       core        local crossing counter
====================== ======= =========== ====================================================

2.1 Unpacker
------------

The unpacker registers ``link_valid`` and ``link_data`` at its input and counts
the valid words of each block, so that a cycle without a valid word does not
advance the block. Framing, hunting and the header check follow the
Oskaloosa-SDU interface datasheet, section 4.3. A candidate's own block writes
nothing, and the block of the header that confirms it is the first one
processed. When the check 64 valid words after a candidate fails, hunting
resumes with the word after the checked one. Zero padding words pass as
candidates, but each failed check moves the candidate at least one word
further within the block. From a start in the middle of a block, lock takes 2
to 7 us. The worst case is 64 failed checks of 65 words, about 13 us.

A locked link that receives a second failing header in a row handles it like
the first. It is counted, its count field is added to the dropped count, and
its marker carries the expected crossing plus 7. Lock is then lost, and the
hunt starts with the next word.

Stubs are extracted from word 1 on. Each word adds 32 bits to a residue of at
most 17 bits (2S) or 20 bits (PS), so a word completes at most two stubs.
Extraction stops after the header's count of stubs, which ends by word 42 at
the most (63 stubs of 21 bits). Each stub gets its full crossing number,
(header crossing + offset) mod 3564, and is packed into the stub format of
2.2. A stub is compared with the highest offset kept so far in its block and
dropped as a format error when it is lower. Two stubs share an entry exactly
when both complete in the same word. When the first of them is dropped, the
second takes the stub 0 slot. A word therefore gives at most one entry, and no
staging buffer is needed ahead of the write port.

The marker entry is presented one link cycle after the entry that holds the
block's last stub, or one cycle after the header word when the count is 0 or
the header failed. It carries the block's last crossing (header crossing + 7)
together with the block's dropped-stub, format-error and header-error counts.
All counting is therefore done on the core side, when the aligner consumes the
marker. A block whose header failed the check is not extracted. The expected
crossing, the block status and the marker fields are clocked only on a
candidate header, at a block start and while a marker is due. The input data
register takes a word only while hunting, while stubs remain and around each
header (4.4).

Format errors are counted since the previous marker, so a gap that follows a
block's marker goes into the next marker. A gap is counted only while the
link is locked, between a header and word 63. A failed confirmation while
hunting is not counted.

Each ``LINK_ENABLE`` bit crosses to ``clk_link`` through a two-stage
``sdu_sync``, reset to 0 by ``rst_link_n``. While the enable is low, lock,
framing, extraction and the format count are held clear, and nothing is
written. The entry formed in the cycle in which the enable falls may still be
written once. The core side flushes it (2.3).

2.2 Deskew entry
----------------

A deskew entry is 64 bits. A stub entry is laid out as follows.

======= ====================================================
Bits    Content
======= ====================================================
63      0
62      stub 1 valid (stub 0 is always valid)
61:31   stub 0
30:0    stub 1, undefined when bit 62 is 0
======= ====================================================

Each stub is 31 bits, as given below.

======= ========== ============================================================
Bits    Field      Content
======= ========== ============================================================
30:19   crossing   full crossing number, 0 to 3563
18      type       1 for PS
17:15   chip       chip ID
14:7    strip      strip address
6:0     bend, z    2S: bend (4-bit two's complement) in 6:3, 0 in 2:0. PS: bend
                   (3-bit two's complement) in 6:4, z (4-bit unsigned) in 3:0
======= ========== ============================================================

A marker entry is laid out as follows.

======= ============================================================
Bits    Content
======= ============================================================
63      1
62:32   0
31:24   format errors of the block, 8 bits, saturating
23:16   dropped stubs of the block, 8 bits, saturating
15:12   header errors, 4 bits, saturating
11:0    last crossing of the block
======= ============================================================

The counts of a pending marker are added into the newer marker that replaces
it (2.3). Because the fields saturate, a link counter can fall short of the
true count when more than 255 stubs are dropped under one marker. This happens
only while a marker is pending during a long stall, and DROPPED is then a lower
bound.

2.3 Deskew FIFO
---------------

Each deskew FIFO is a 128x64 SRAM (``sdu_sram_128x64``) written on
``clk_link`` and read on ``clk_core``. Its read and write pointers are 8-bit
Gray codes, and each is synchronized into the other domain by ``sdu_sync``.
The write side counts its free entries from its write pointer and the
synchronized read pointer, which can only underestimate them. It writes at
most one entry a link cycle and applies the room rules below.

* A stub entry is written only while at least two entries are free and no
  marker is pending. Otherwise its stubs are dropped and added to a running
  count, which the next marker carries.
* A marker is written while at least one entry is free. Otherwise it becomes
  the pending marker.
* A new marker absorbs a pending one. The merged marker keeps the newer
  crossing and the sum of both counts, saturating, and is written in the same
  cycle if an entry is free.
* A pending marker is written as soon as one entry is free. A stub that
  arrives in that cycle is dropped, because the port takes one write a cycle.
* The FIFO is not written when it is full.

The read side keeps a two-entry prefetch (head and next registers), and the
macro's output register holds a third entry. The SRAM is read ahead whenever
that register is free or its entry moves on in the same cycle, so that the
aligner can pop one entry a cycle. The signals toward the aligner and the
clock gate are listed below.

==================== ==== ========================================================
Signal               Dir  Function
==================== ==== ========================================================
rd_valid             out  head entry present (registered)
rd_entry[63:0]       out  head entry (registered)
rd_held              out  an entry is held in the head register, the SRAM output
                          register or the SRAM, as seen through the synchronized
                          write pointer
rd_pop               in   pop the head, at most one a cycle
rd_flush             in   while high, the read pointer steps one entry a cycle
                          without reading the macro, and the prefetch is cleared
rd_pop_possible      in   the aligner may pop the head in this cycle (a take or a
                          drop of the head item is due)
rd_wake              out  the read side needs the pipeline clock (4.4)
link_reset_seen      out  the link side is in reset (synchronized)
locked_core          out  link lock (synchronized)
==================== ==== ========================================================

The aligner holds ``rd_flush[k]`` high while run has not been seen or
``LINK_ENABLE[k]`` is 0, so that no entry written before run or by a disabled
link can be taken later as data of a future crossing. The SRAM contents are
not cleared, and no entry outside the pointers is ever read.

The write side is held in reset while ``rst_link_n`` is low or while it sees
the core reset through ``sdu_sync``, taken from the partition's reset register
(``reset_open_q``, 4.4) one core cycle after the pin. The read side is held
in reset while the partition's core reset (``rst_core_q``, 3.5) is low or
``link_reset_seen`` is 1. Each pointer synchronizer
is reset only by the reset of its own clock domain. A torn pointer value
cannot reach the read side after a link reset, because the link period
(3.125 ns) is longer than two core periods. The read side is in reset before
such a value leaves its synchronizer. ``link_reset_seen`` reads 1 during a
core reset and for three cycles after the pin's release.

``clk_core`` itself drives only the synchronizers. The read pointer, the
prefetch and the SRAM read clock are on a gate under ``clk_core_pipe``, the
gated pipeline branch. It opens while ``rd_wake`` or ``rd_pop_possible`` is
high. The write pointer, the marker merge, the dropped-stub count and the
SRAM write clock are on a gate under ``clk_link``, which opens during the
write side's reset, for an entry from the unpacker and while a marker is
pending (4.4).

2.4 Aligner
-----------

The aligner keeps the current crossing *n*. It starts in the first cycle in
which its registered ``fc_run`` is high, with *n* set to the local crossing
counter of that cycle, so that all eight partitions start at the same
crossing (3.4). Run seen is then kept until ``rst_core_n``. The passed
condition, the late rule and the release rule are those of the Oskaloosa-SDU
interface datasheet, section 5. A disabled link has always passed, and an
enabled link whose FIFO is empty has not.

The release flags (all links passed, every link passed or empty at a due
timeout, *n* not ahead of the counter) are registered. A release is therefore
blocked in the cycle after any change of *n*, which allows at most one release
every second cycle. The timeout is due when (local crossing counter - *n*) mod
3564 is greater than TIMEOUT and less than 1782. A release waits while the
stop of any route queue is set, and it counts in TIMEOUT_COUNT only when not
all links had passed. A link is empty for a timeout while its ``rd_held`` is
0. A stub whose write the core side has not yet seen through the synchronized
write pointer at a timeout release becomes late when it reaches the head.

In each cycle the aligner issues at most one item to the converter. In a
release cycle the item is the end-of-crossing marker of *n*. Otherwise it is
one stub of *n*, taken round robin from the links whose next unread stub
belongs to *n*, starting after the last granted link. Stub 0 of an entry is
taken first, then stub 1, and the entry is popped with its last valid stub.

An item earlier than *n* is dropped one cycle after it is classified, so each
link drops at most one item every two cycles. An item exactly 1782 crossings
from *n* counts as earlier. A dropped stub counts in LATE. A link marker is
consumed in the same way, only when *n* has passed its crossing, and its
fields are then added to DROPPED, HEADER_ERRORS and FORMAT_ERRORS. Marker
drops happen beside the issue and take no issue cycle. Markers removed by a
flush are never counted.

A route queue holds at most 64 entries (2.6). Its stop is set when its count
plus this cycle's write reaches 60, and issue stops while any stop is set.
The margin of four covers the items in flight behind the aligner, in its
output register and the converter stages. A marker needs room in all four
queues.

The aligner's output toward the converter is listed below.

==================== ============================================================
Signal               Function
==================== ============================================================
al_valid             an item is issued
al_marker            the item is an end-of-crossing marker
al_crossing[11:0]    crossing of the item
al_link[2:0]         link of a stub
al_stub[30:0]        the stub, in the format of 2.2
==================== ============================================================

The whole aligner runs on the gated pipeline branch (4.4). The branch opens
for every new local crossing and every register write, so the registered
release flags follow the counter while no data moves. For each link the
aligner also gives ``rd_pop_possible`` to the deskew read side, high while
the link's next unread stub belongs to *n* or its head item was found
earlier than *n* in the previous cycle. Every pop falls in such a cycle.

2.5 Converter
-------------

The converter computes the coordinate of the Oskaloosa-SDU interface
datasheet, section 6, with the constants of the stub's link. Its three stages
are listed below.

====== ======================================================================
Stage  Work
====== ======================================================================
1      select the link's constants, form four partial products of u x
       PHI_SCALE from 3, 3, 3 and 2 bits of u = {chip, strip}, z x Z_PITCH
       and bend x BEND_GAIN
2      add the partial products and PHI_OFFSET x 64 modulo 2\ :sup:`24` and
       keep bits 23:6 as phi
3      compare phi with the four windows, keep the two lowest regions, and
       register the queue write enables and the entry
====== ======================================================================

The multiplier is split into partial products and one sum so that the padded
full adders keep slack at 1.1 GHz (Oskaloosa-SDU requirements, section 5).
Markers pass through unchanged and are written to all four queues. The
converter writes the queues through ``q_write[3:0]`` and ``q_entry[63:0]``. A
stub tagged for two regions writes both queues in the same cycle. TAG_ERRORS
and UNTAGGED count stubs only, never markers.

2.6 Route queues and heads
--------------------------

A route queue entry is 64 bits, as given below.

======= ============================================================
Bits    Content
======= ============================================================
63      1 for a marker
62:60   0
59:48   crossing
47:0    stub: coordinate {phi[17:0], r[11:0], z[11:0], bend[5:0]}.
        Marker: 36 zero bits, then the crossing
======= ============================================================

Each route queue is a FIFO on a 64x64 SRAM (``sdu_sram_64x64``) with both
clock pins on ``clk_core``. The write pointer and the SRAM write clock are on
the pipeline branch. The read pointer, the output buffer, the popped-data
register and the occupancy count are on the output branch. Buffer slots 1
and 2 take their data through a gate under the output branch, which opens
while slot 2 is full, or while slot 0 is full and an entry arrives from the
SRAM or the bypass. The queue holds at
most 64 entries in all, in the SRAM, the macro's output register and a
three-entry output buffer. The SRAM is read whenever its output register is
free or sure to empty at the next edge, so the read never waits for
``head_pop`` and the output register acts as a fourth buffer slot. This
sustains one pop a cycle.

An entry bypasses the SRAM when nothing waits there or in the macro's output
register and the buffer has room, so an empty queue shows ``head_valid`` one
cycle after the write. ``head_valid``, ``head_eoc``, ``head_next_valid`` and
``head_next_eoc`` are the flags of the first two buffer slots, and each eoc
flag is 0 while its valid flag is 0. The popped-data register takes the head
entry with each pop and feeds the lane pass (2.7). It is not reset and is
undefined until the first pop. The behaviour at the pins is given in the
Oskaloosa-SDU interface datasheet, section 10. The occupancy count drives the
stop of 2.4.

2.7 Lane pass
-------------

``sdu_lane_pass`` ORs the partition's popped entries into the lane chain of
its column (3.1). The chain enters on ``lane_in`` and leaves on ``lane_out``,
384 bits each. Region *r*'s lane 0 is bits 96 *r* to 96 *r* + 47 and its
lane 1 is bits 96 *r* + 48 to 96 *r* + 95. ``head_pick[2r]`` picks region
*r*'s popped entry for lane 0 and ``head_pick[2r+1]`` for lane 1. The
picks arrive with ``head_pop`` and are registered once more in the
partition, so that they select the entry in the cycle after the pop. Each
bit of ``lane_out`` is the same bit of ``lane_in`` ORed with the picked
popped data.

Each pick is registered four times, one copy for every 12 bits of its lane,
so that no register drives a whole lane. Synthesis keeps the copies apart.
The copies are clocked through a gate of their own, which opens while a pick
is at the ``head_pick`` pins, while a copy holds one, and during reset
(``reset_open_q``, 4.4), so they read 0 between beats as if ungated. This
matters because the popped-data registers are on the output branch, which
closes once the queues are empty. A copy left at 1 would OR a stale entry
into every later beat.

In a check beat the merge of region *r* sets both of its picks in every
partition (3.1). Lane 0 then carries the popped marker entry, and lane 1 the
complement of the marker's crossing in bits 11 to 0 and 0 in bits 47 to 12.
Lane 1 takes this form wherever lane 0's pick is set as well. A stub beat
never sets both picks of one region, so a stub on lane 1 passes unchanged.

2.8 Partition registers
-----------------------

``sdu_part_regs`` decodes the ``cfg_`` bus. It registers a request at its
input and raises ``cfg_done`` two cycles after ``cfg_valid`` at its pin, for
reads and writes alike. A write takes effect at the end of the cycle after the
request. ``cfg_rdata`` carries the read data in the ``cfg_done`` cycle of a
read and is 0 in every other cycle. A counter read in the cycle of an
increment returns the value before it. Read-only and unused bits ignore
writes and read 0. The register map is given in the Oskaloosa-SDU interface
datasheet, section 8.2.

DROPPED, HEADER_ERRORS and FORMAT_ERRORS add the fields of each marker that
the aligner consumes. LATE, TIMEOUT_COUNT, TAG_ERRORS and UNTAGGED count their
events as they occur. The request flag samples ``cfg_valid`` on the ungated
core clock, and the write flag, address and data are taken only with
``cfg_valid``. The writable registers and the answer are clocked from a
request to the edge that clears its ``cfg_done``, and the counters only in
cycles with an event to count, each group through a gate of its own (4.4).
Every write also opens the pipeline branch.

2.9 Crossing counter
--------------------

``sdu_crossing_counter`` is set to 0 by ``fc_orbit_reset`` and otherwise
counts ``fc_xing_strobe`` modulo 3564. It resets to 0. The partition registers
``fc_xing_strobe``, ``fc_orbit_reset`` and ``fc_run`` once more at its pins
for timing, so its counter runs one cycle behind the top's copy. Strobe and
run are delayed equally, so the start crossing that the aligner takes equals
the one that the merges take from the top's counter (3.4). The partition's
copy serves the aligner's start, release and timeout rules. The top's copy
serves the age rule of the merges (3.1) and the CROSSING register. Each copy
is clocked through a gate only on a strobe, an orbit reset and in reset.

2.10 Wrappers
-------------

SRAMs, clock gates and synchronizers sit behind the wrappers below.

================= ============================ ==============================================
Wrapper           Contains                     Notes
================= ============================ ==============================================
sdu_sram_128x64   fakeregfile_128x64 as        read data valid the cycle after ren and held
                  u_macro                      while ren is low, write mask tied to ones
sdu_sram_64x64    fakeregfile_64x64 as u_macro the same, with 6-bit addresses
sdu_clock_gate    ICGx4_ASAP7_75t_R as u_icg   SE on scan_en
sdu_sync          plain flip-flops stage_q     WIDTH and STAGES (2) parameters, synchronous
                                               reset to RESET_VALUE, multi-bit use for Gray
                                               codes only
================= ============================ ==============================================

The kit's Verilog models of the two SRAMs have the wrong ports, so the
project's own models are used. They read on ``rclk`` when ``ren_in`` is high,
write on ``wclk`` with ``wmask_in`` when ``wen_in`` is high, and leave the
contents uninitialized.

3 Top units
===========

The units of the top are listed below.

================= =========== ========== ======================================================
Unit              Count       Clock      Function
================= =========== ========== ======================================================
sdu_merge         4           core       select, head_pop and head_pick registers, OR of the
                                         two column chains, marker beats and crossing check,
                                         credits, discard, lane and output registers
sdu_reg_port      1           reg, core  four-phase handshake, crossing into the core clock,
                                         cfg\_ bus master
sdu_cfg_row       4           core       one row's register stage of the cfg\_ bus and of
                                         the answer of that row's two partitions
sdu_top_regs      1           core       run bit, age and credit limits, counters
sdu_fast_control  1           core       fast-control input registers and equal-depth
                                         distribution
sdu_reset_sync    3           each       reset synchronizer, with a distribution register for
                                         the core and link resets
================= =========== ========== ======================================================

3.1 Merge
---------

Each region's merge decides in one cycle from the partitions' registered head
status and from its ``head_pop`` registers. For a partition whose
``head_pop`` is high in the current cycle, the status outputs do not yet show
that pop, so the select judges ``head_next_valid`` and ``head_next_eoc`` of
that partition instead. At most one pop per partition is in flight, so each
partition can be popped in each cycle. When all eight effective heads are
markers, the select pops all eight for a marker beat. Otherwise it pops up to
two partitions whose effective head is a stub. A beat is selected only
against a credit, except in discard.

The two stubs are picked in round-robin order from a priority position. Lane
0 takes the first partition in that order with a stub, and lane 1 the last
one. On every stub beat, discarded ones included, the priority moves to the
partition just after lane 0's pick. After reset partition 0 comes first.

The timing of one pop decided in cycle *t* is given below.

====== ================================== ============================================
Cycle  Partition                          Top
====== ================================== ============================================
t      status of edge t at the pins       select reads status, or head_next\_* of a
                                          partition popped in t, and sets head_pop
                                          and head_pick at the end of t
t+1    head_pop and head_pick high. At    select judges head_next\_* of this
       the end of t+1 the head entry      partition
       moves to the popped-data
       register, the status moves up
       and the pick copies take the
       picks
t+2    the pick copies gate the popped    the two column chains are ORed, and the
       entry onto lane_out, ORed with     lane registers load at the end of t+2. In
       lane_in                            a check beat the crossing ORs are
                                          registered
t+3    no action                          output registers load from the lane
                                          registers at the end of t+3. In a check
                                          beat the ORs are compared, and the
                                          mismatch flag loads at the end of t+3
t+4    no action                          beat on route_valid, route_eoc and
                                          route_data
====== ================================== ============================================

The select and the ``head_pop`` and ``head_pick`` registers sit in the
select band at the vertical centre of the die (5.4), so that the loops to all
eight partitions are about equally long. The head pick registers hold the
lane picks of stage 1, ORed with the check of a marker beat (below), and
drive ``head_pick`` with no logic after them, like ``head_pop``. The lane
valid flags of stage 2 come from the stage 1 lane picks, which leave the
check out, so a marker beat never carries a lane valid.

The lane chain passes through the partitions. Each column has one chain of
384 bits, two 48-bit lanes for each region, which enters its south partition
(``u_part_0``, ``u_part_4``) at 0, tied at the top, and passes the column's
partitions northwards. Each partition ORs its picked popped entries into it
(2.7). The ``lane_out`` pins of ``u_part_3`` and ``u_part_7`` reach the
merges in the north band, and each merge ORs its region's lanes of the two
columns ahead of its lane registers. A marker beat's crossing number and
truncation flag enter lane 0 after that OR, beside the lane registers. In a
check beat the chains carry the check, so lane 0 is forced to the stage 2
marker content and lane 1 to 0.

The lane and output data registers of each merge are clocked through an
``sdu_clock_gate`` only while a beat enters or is held, and during reset, so
they read 0 between beats as if ungated. The crossings of stage 2 of the beat
pipeline are clocked only when a marker beat enters stage 2, because they
are read only with a marker flag. The truncated crossing is clocked only on
entry into discard. Stage 1, the head pick registers and the stage 2 flags
stay ungated, because the inputs of stage 1 and of the pick registers are
the late lane selects.

A marker beat carries the merge's own current crossing in lane 0, and every
marker beat is also a check beat. The head pick registers then set both
picks of every partition, so lane 0 of each column chain carries the OR of
the popped crossings in bits 11 to 0 and lane 1 the OR of their complements
(2.7). Every popped crossing equals the check crossing, the current crossing
of the select cycle, exactly when the OR of the crossings equals it and the
OR of the complements equals its complement. The chain leaves no time for
the compare in its own cycle. The merge therefore registers both ORs, taken
over the two columns, and the check crossing through a gate opened by the
check in stage 2, and compares them one cycle later. A marker beat with either
difference counts once in MISMATCH. Marker beats taken in discard are
checked as well.

The credit counter is loaded with CREDIT_LIMIT in the first cycle in which the
merge's run input is high, and returns count from the next cycle. Returns
before run are ignored. A CREDIT_LIMIT write after run is lost, because the
core reset that a new run needs restores CREDIT_LIMIT to 16. The counter is
decremented when a beat is selected in cycle *t*, and the beat leaves in cycle
*t* + 4. ``credit_return`` is registered once before the counter, so a credit
returned in cycle *u* can first allow a beat selected in cycle *u* + 2. The
block's share of the credit loop is therefore 6 cycles.

The merge tracks its current crossing, loaded with the top's crossing counter
when its run input rises and advanced by each marker beat. When (local
crossing counter - current crossing) mod 3564 exceeds AGE_LIMIT and is below
1782, the current crossing is aged. In each cycle the merge registers the aged
flag of the crossing that will be current in the next cycle, the current
crossing plus one after a marker beat and the current crossing otherwise, so
the flag in use judges the current crossing against the counter value of the
cycle before. A region whose current crossing is aged enters discard, unless
that crossing's marker is taken with a credit in the same cycle, in which case
it is sent normally. A crossing is therefore sent normally if its marker can
be taken with a credit no later than one cycle after the counter first shows
it more than AGE_LIMIT old, and discard is entered only for a crossing that is
too old and cannot be sent. In discard the select pops without credit and
counts each stub taken in DISCARDED. Credit returns are still counted. Discard
ends only at a marker, the first one taken with a credit while its crossing's
age is within AGE_LIMIT. That marker is discarded too, and normal output
resumes with the next crossing. If stubs of a crossing had been sent before
discard began, the first marker taken in discard is that crossing's own. Its
number is kept, and the marker beat with that number and the truncated flag
(lane 0 bit 12) is selected in the cycle of the marker pop that ends discard,
using that cycle's credit. The visible behaviour is given in the Oskaloosa-SDU
interface datasheet, section 7.

The four regions share the aligners through the queue stop rule. A region
that stalls for want of credit therefore stops every partition's aligner
once its own queues fill, and the other regions then age as well and may
enter discard although their credits return. Each region still discards and
resumes at its own crossing boundaries, so order holds within every region.
This was found by the message model (Oskaloosa-SDU protocol models, section
4.3) and is accepted, because the age limit exists to keep crossing numbers
within half an orbit, which a stalled aligner threatens for all regions.

3.2 Register port bridge
------------------------

``sdu_reg_port`` serves one four-phase access at a time. The request level is
synchronized into ``clk_core``. The address, write flag and write data are
captured on the ``clk_reg`` side when the request is accepted and held until
the core has answered, so the core side samples them without synchronizers
once it sees the request. Address bits 15 to 12 select partition 0 to 7 or
the top registers (8). Blocks 9 to 15 are answered without a bus cycle and
read 0. For a mapped block the core side issues ``cfg_valid`` to it, waits
for its ``cfg_done`` and selects the read data of that block into a register.
A write answers 0. The core side then raises an answer level, which is
synchronized into ``clk_reg``. ``reg_rdata`` is loaded one ``clk_reg`` cycle
before ``reg_ack`` rises and holds its value between accesses. It is not
reset. An access takes six ``clk_reg`` cycles for the partitions of the two
northern rows and five for the other blocks (Oskaloosa-SDU interface
datasheet, section 8.1).

The bus reaches the partitions through one ``sdu_cfg_row`` a row of
partitions, which registers ``cfg_valid``, ``cfg_write``, ``cfg_addr`` and
``cfg_wdata`` on their way north and the answer on its way south. A row ORs
the ``cfg_done`` of its two partitions, and their read data each qualified
by its own ``cfg_done``, into the answer from the rows north of it. Only the
addressed partition answers, so the OR is the answer of that partition. A
partition in row *r* (0 at the south) sees a request *r* + 1 cycles after
the bridge issues it, and its answer reaches the bridge *r* + 1 cycles after
it leaves the partition, which adds at most eight core cycles (7.3 ns) to an
access. A row is clocked through a gate while a request or an answer passes
it and during reset. A partition answers two cycles after the request leaves
the row, so two registers of the row follow the request to its answer, and
the gate needs no input from the partitions' pins. The core side of the
bridge is clocked from the synchronized request to the end of its answer and
during its reset. One copy of the bus then crosses each row boundary of the spine,
where the broadcast to eight partitions and the 256 read-data wires back to
the bridge had crowded the spine's global route (run top-05).

The core side of the bridge is held in reset with the top's core logic and
while it sees ``rst_reg_n`` through ``sdu_sync``. The partitions leave reset
one cycle after it (3.5), and a request takes at least four cycles from the
bridge to a partition, so no ``cfg_valid`` is given to a partition in
reset. A core reset does not clear the ``clk_reg`` side. A
request not yet acknowledged is withdrawn when the ``clk_reg`` side sees the
core reset and is issued again after it, so a write may take effect both
before and after the reset. An acknowledge already given completes its four
phases. Because the core reset reaches the ``clk_reg`` side through its
synchronizers, ``reg_ack`` can still rise up to about three ``clk_reg`` cycles
after ``rst_core_n`` is asserted at the pin. When ``rst_reg_n`` resets the
bridge in the middle of an access, a ``cfg_done`` that arrives afterwards is
ignored. It cannot be taken for the next access, because that access waits at
least 16 ``clk_reg`` cycles.

3.3 Top registers
-----------------

``sdu_top_regs`` holds the run bit, AGE_LIMIT, the four CREDIT_LIMIT
registers and the top counters of the Oskaloosa-SDU interface datasheet,
section 8.3. It raises ``cfg_done`` one cycle after ``cfg_valid`` and decodes
the full 12-bit address. Run rises once after each core reset, and later
writes to CONTROL are ignored and counted. A write of 0 to CONTROL while run
is 0 is neither applied nor counted. The writable registers and the answer
are clocked from ``cfg_valid`` to the edge that clears ``cfg_done``, and the
counters only in cycles with a beat, a discard, a truncated beat or a
mismatch in any region, both through gates that also open in reset.

3.4 Fast control and run distribution
-------------------------------------

``fc_xing_strobe`` and ``fc_orbit_reset`` are registered at their pins in the
south band. One distribution register then carries them, together with the
run bit, to the top's crossing counter, the merges and every partition, and
each partition registers all three once more at its input. The strobes
therefore pass two registers before the top's counter and three before a
partition's, and the run bit one before the merges and two before the
aligners. Because strobe and run are delayed equally at each level, the
aligners and the merges start at the same crossing, and all partition
counters hold the same value in the same cycle.

3.5 Reset synchronizers and reset lengths
-----------------------------------------

Each ``sdu_reset_sync`` synchronizes its raw reset with two flip-flops of its
own clock, so that assertion and release are both synchronous. The core and
link resets then pass one distribution register, the same depth as the fast
control, and reach every partition from it. Each partition registers the
core reset once more (``rst_core_q``) before its core registers. Taken from
the pin, the reset's buffer tree had only what the pin's 400 ps budget left
of the cycle, and it missed setup into the partition's register block by
27 ps (run part-13). The register port's reset has no
distribution register and acts at the third ``clk_reg`` edge after the pin
falls. Each domain sees the reset state of the others through ``sdu_sync``. A
crossing (deskew FIFO, register bridge) holds its sides in reset as given in
2.3 and 3.2.

Each reset must last long enough for its synchronizer and distribution and
for the slowest domain that must observe it. The lengths are derived below.

=========== ==================== ================================== ======= ======================
Reset       Own path             Slowest observer                   Needed  Minimum
=========== ==================== ================================== ======= ======================
rst_core_n  5 clk_core (4.5 ns)  bridge, 3 clk_reg (30 ns)          35 ns   128 clk_core (116 ns)
rst_link_n  4 clk_link (12.5 ns) deskew read sides, 3 clk_core (2.7 15 ns   32 clk_link (100 ns)
                                 ns)
rst_reg_n   3 clk_reg (30 ns)    bridge core side, 3 clk_core (2.7  33 ns   16 clk_reg (160 ns)
                                 ns)
=========== ==================== ================================== ======= ======================

The own path counts two synchronizer stages, one distribution register (none
for ``rst_reg_n``), the partition's reset register for ``rst_core_n`` and
the cycle in which the reset acts. Each minimum holds
more than three times what is needed. What each reset does alone is given in
the Oskaloosa-SDU interface datasheet, section 9. Each clock must run while
its reset is asserted, because all resets are synchronous.

4 Clocks, scan and power management
===================================

4.1 Clock domains and crossings
-------------------------------

The three clocks are mutually asynchronous. The crossings are listed below.

============================== ========================== ========================================
Crossing                       Direction                  Scheme
============================== ========================== ========================================
deskew pointers                link to core, core to link 8-bit Gray codes through sdu_sync, data
                                                          held in the SRAM
link enable                    core to link               level through sdu_sync
link lock                      link to core               level through sdu_sync
reset state                    each to each               level through sdu_sync
register request, acknowledge  reg to core, core to reg   levels through sdu_sync, address, data
                                                          and read data held
============================== ========================== ========================================

Each crossing path is bounded at 909 ps by a maximum delay that ignores clock
latency, and its hold check is removed. The bound is the shortest period of
any pair of clocks, so a Gray code changes by one bit at a time at the
receiver, and held data settles before the synchronized level that qualifies
it. In the shift mode all clocks run at 100 MHz and are timed together,
except that a path between ``clk_link`` and ``clk_core`` ending on a scan
flip-flop's D pin has no hold check in the partition. With ``scan_en`` at 1
such a pin captures nothing, and these paths are the functional crossings
above. Chain links between the two clocks end on SI pins or lockup latches
and keep their checks.

4.2 Clock trees
---------------

``clk_core`` enters at the south end of the spine. Its top tree runs up the
spine on M6 and M7 as a balanced tree with one tap a row, between the clock
pins of the two partitions of that row. Inside a partition the trunks run on
M5 and M6 from the clock pin at mid-height of the inner edge. ``clk_link``
and ``clk_reg`` follow the same layer rule. The budgets below keep the
insertion delay of 595 ps and the skew of 100 ps of the requirements
(section 4) through the hierarchy.

============ ============ ============ ============ ============================================
Figure       Top          Partition    Total        Note
============ ============ ============ ============ ============================================
insertion    330 ps       265 ps       595 ps       from the clk_core pin of sdu_top to the
                                                    registers and SRAM clock pins
skew         30 ps        50 ps        80 ps        20 ps of the 100 ps are left for the match
                                                    of the top's registers to the partitions
============ ============ ============ ============ ============================================

The top's own registers are balanced to the partitions' internal latency, so
they see the same 595 ps. At the top, the registers and the clock gates of
each row hang on branches with delay chains from the row's tap, balanced by
their registers' mean latency. The gates of one branch drive subtrees of 12
to 322 registers, whose means lay up to 70 ps apart, so each gate that is
early against the latest of its branch gets delay links of its own before
its clock pin, and the chains are balanced again. In a trial on the top-12
placement this took the top's skew at the tree stage from 85.3 to 59.2 ps
with 50 such links. In the partition, the gated and ungated branches are
balanced to the same insertion delay, and the clock pins of the 56 SRAMs count
in the skew like registers. The tree builder balances the ungated branches with
chains of its root buffer. Every link of such a chain but the last is made a
BUFx2, and links are taken off each chain until its output arrives within half
a link of the time it had before, so that the chains draw a fraction of their
clock power. The links below a fork, where one link feeds two chains, form
chains of their own. The ungated register branches of both clocks clock few
flip-flops, mostly synchronizers, and the tree builder gives them its
largest buffer, which toggles at the full rate in idle. Each of their
buffers therefore takes the smallest of BUFx4, BUFx6f and BUFx8 that keeps
the slew at its loads within 40 ps at SS on estimated wires, and the chain
above the branch is trimmed so that the branch's registers keep their mean
arrival. An analysis of the final netlists of runs part-12 and top-11, with
masters swapped in the timer, put the saving of such changes at about
0.12 mW a partition in idle and load alike. The flow's variant keeps the
chains' last links at their size and has not been measured.

4.3 Port timing reference
-------------------------

With 595 ps of insertion counted from the clock pin, a route output could not
meet its 450 ps output delay within the 909 ps period. The port budgets are
therefore referred to the mean clock arrival at the port registers, both at
the top and at the partition boundary. The receiver of ``route_`` and the
senders of ``credit_`` and ``fc_`` must be clocked in step with that arrival,
which chip integration achieves by balancing their clocks to the block's
tree. The insertion delay from each clock pin to the port registers is stated
per corner in the hand-off. The same reference applies to ``link_`` on
``clk_link`` and ``reg_`` on ``clk_reg``.

4.4 Clock gating
----------------

Idle power may be at most 15% of the power under sustained load, and the
clock tree dominates it (Oskaloosa-SDU requirements, section 4). Leaf
gates alone cannot reach that, so each partition gates its core tree near the
root, and every register group of both levels that can wait is clocked only
while it has work. The branches of the partition are listed below.

=================== ========= ======================================= ========================================
Branch              Clock     Holds                                   Open while
=================== ========= ======================================= ========================================
pipeline            clk_core  aligner, converter, queue write sides   core reset, a registered strobe or
                              (write pointer, SRAM write clock), the  orbit reset, a register write, any
                              deskew read gates                       rd_wake, aligner or converter busy, and
                                                                      one more edge after each of these
deskew read         pipeline  one link's read pointer, prefetch and   rd_wake or rd_pop_possible
                              SRAM read clock
converter stages    pipeline  data registers of converter stage 1,    a valid item entering the stage
                              of stage 2, and the queue entry
                              register, each on a gate of its own
output              clk_core  queue read sides, buffer slot 0 and the core reset, any queue write, or any
                              flags, popped-data registers, occupancy queue not empty
                              counts, the slot gates
buffer slots        output    one queue's buffer slots 1 and 2        slot 2 full, or slot 0 full and an
                                                                      entry arriving
register request    clk_core  write flag, address and write data      cfg_valid at the pin
register access     clk_core  writable registers, cfg_done, cfg_rdata core reset, a registered request, or
                                                                      cfg_done high
register counters   clk_core  TIMEOUT_COUNT, TAG_ERRORS, UNTAGGED and core reset, a release by timeout, a tag
                              the counters of each link               error, an untagged stub, a late stub or
                                                                      a consumed marker
crossing counter    clk_core  local crossing counter                  core reset, a registered strobe or
                                                                      orbit reset
lane picks          clk_core  the four pick copies of the lane pass   core reset, a pick at the head_pick
                                                                      pins, or a pick held in a copy
ungated             clk_core  synchronizers, fast-control input       always
                              registers, request flag, gate reset
                              and core reset registers, pipeline
                              trail register
ungated             clk_link  unpacker input valid flag, framing,     always
                              format count and entry flags, enable
                              and pointer synchronizers
input word          clk_link  one link's input data register          hunting, stubs remaining, or word index
                                                                      63 or 0
extraction          clk_link  one link's stub window, residue,        the header cycle of a block with stubs,
                              offsets and entry stubs                 and every valid word while stubs remain
block               clk_link  one link's expected crossing, block     a candidate header, a block start, or a
                              status and marker fields                marker due
deskew write        clk_link  one link's write pointer, pending       write side reset, an entry from the
                              marker, dropped-stub count and SRAM     unpacker, or a pending marker
                              write clock
=================== ========= ======================================= ========================================

The gated branches of the top are listed below. They are all clocked from
``clk_core``.

=================== ======================================== =============================================
Branch              Holds                                    Open while
=================== ======================================== =============================================
lane                one merge's lane data registers          core reset, a beat in stage 2 or in the lane
                                                             registers
output              one merge's output data registers        core reset, a beat in the lane or the output
                                                             registers
stage 2 crossings   one merge's stage 2 crossings            a marker beat in stage 1
crossing check      one merge's check crossing and the       a check beat in stage 2
                    registered ORs of the crossings and of
                    their complements
truncated crossing  one merge's truncated crossing           entry into discard
bus row             one row's request and answer stages and  core reset, a request at the input or the
                    its two answer-due registers             output, an answer due from the row's
                                                             partitions, an answer from the north or in
                                                             the row
bridge              core side of ``sdu_reg_port`` but its    reset of the core side, a synchronized
                    synchronizers                            request, busy, or the answer level up
top access          run bit, RUN_IGNORED, AGE_LIMIT,         core reset, cfg_valid, or cfg_done high
                    CREDIT_LIMIT, the answer
top counters        BEATS, DISCARDED, TRUNCATED, MISMATCH    core reset, or a beat, a discard, a truncated
                                                             beat or a mismatch in any region
crossing counter    top crossing counter                     core reset, a registered strobe or orbit
                                                             reset
=================== ======================================== =============================================

The merges' select, head pick registers, credits, current crossing, discard
state, stage 1, stage 2 and output flags, check and mismatch flags, the fast
control, the reset synchronizers and the ``clk_reg`` side of the bridge stay
on ungated clocks.

Every enable contains each condition under which a register of its branch
takes a new value, so a gated register holds what an ungated one would
hold. Where an ungated register would load a value that nothing reads (the
unpacker's marker fields between markers, the crossings of a merge's stage 2
between markers, its check registers between check beats, the converter's
stages and queue entry without a valid item, empty buffer slots, the
bridge's read-data select between answers), the gated one keeps its old
value. A gated block must therefore take a write, a counter event or an
entry in the first cycle in which it sees one, however long its gate was
closed.

The pipeline branch stays open one edge after each request because the
aligner's release flags are registered (2.4), and each new local crossing and
each register write is a request of its own, so the flags never go stale
behind a closed gate. ``head_pop`` reaches no gate, because a queue that can
be popped is not empty and keeps the output branch open, and the slot gates
open for any entry arriving while slot 0 is full, popped or not.
``head_pick`` opens the pick gate straight from its pins, since it comes
from registers in the top with no logic after them (3.1). A root gate sees
its clock about 200 ps before the registers that it feeds, so its enable has
about 200 ps less than a register path. The enables are formed
from registered state through little logic. The core reset opens the
partition's core gates through a register of its own (``reset_open_q``), not
from the pin, whose 400 ps budget left the routed enable path 15 ps short
(run part-06). The gated registers therefore take their first reset edge one
cycle into the reset, as do all core registers behind ``rst_core_q`` (3.5),
well within the minimum length of 3.5. The register
request gate is the exception. Its registers have no reset, and its enable
is the ``cfg_valid`` pin. That pin has the same 400 ps budget, but it drives
the gate with no logic between and loads only two pins, where the reset pin
fed a large buffer tree. The deskew read, converter stage and buffer slot
gates hang under a gated branch, and the gates of the top and those of
``clk_link`` are not root gates. They stand among their registers. The
lane pass's pick gate hangs on ``clk_core`` and is a root gate, placed
beside the clock pin.

The clock activity in the windows of the idle and workload runs of the
testbench, from RTL simulation, is given below. A ``clk_link`` edge counts
as 0.29 of a core cycle's edge, the ratio of the two frequencies. The figures
were taken before the lane picks, the merges' truncated crossings and the
converter stages were gated, with the lane chain still in the spine.

================================================ ============ ============
Figure                                           Idle         Load
================================================ ============ ============
flip-flops clocked in an average core cycle      8.4%         51.1%
pipeline branch open                             16.4%        86.6%
output branch open                               7.4%         99.7%
register access and top access branches open     0%           0%
register counter branch open                     0.4%         1.4%
================================================ ============ ============

The idle ratio is measured by the idle and workload runs of the testbench.

4.5 Scan
--------

Each partition has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``,
``scan_en``), declared as ports in the RTL, where ``scan_out`` is tied low.
The chains are stitched into the placed netlist. At the top the cells of the
register bus rows are moved beside their rows before the stitch, so that the
chains are ordered by the cells' final places. The top has 8 chains of its
own flip-flops, and top chain *k* runs from ``scan_in[k]`` through the top's
segment *k* and then chain *k* of ``u_part_0`` to ``u_part_3`` and of
``u_part_7`` to ``u_part_4``, to ``scan_out[k]``. Chain lengths are balanced
within 5% at each level. Within a partition chain the ``clk_link`` flip-flops
come first. A lockup latch (``DLLx1_ASAP7_75t_L``) follows each change of
clock tree, between domains and between levels. The clock gates have SE on
``scan_en``, so the gated branches run in shift.

5 Floorplan
===========

5.1 Partition outline
---------------------

The partition outline is sized for 50% utilization, cells and macros
together, at about 2.2:1 (Oskaloosa-SDU requirements, sections 4 and 6). The
estimate is derived below from the cell count of the first synthesis (8.2),
which mapped 2,592 um2 of cells before scan, about 0.13 um2 a cell.

============================== ====================================================
Item                           Value
============================== ====================================================
standard cells                 20,188 at 0.15 um2 with scan and padding, 3,028 um2
128x64 macros                  3 x 8.36 x 33.6 um, 843 um2
64x64 macros                   4 x 8.36 x 28.0 um, 936 um2
core area at 50%               2 x 4,807 um2 = 9,614 um2
core at 2.2:1                  145.4 x 66.1 um
core height                    251 rows, 67.77 um, above the stack of two 128x64
                               macros (67.2 um)
core width                     141.9 um
outline                        144.1 x 69.9 um with a 1.08 um margin, 2.1:1
============================== ====================================================

The core height is set by the stack of two 128x64 macros, so that the stacks
are flush with both core edges. With three links the height at 2.2:1 falls
below the stack, and the outline comes out narrower than planned. The flow
keeps the height and sizes the width from the cell area of each netlist after
scan insertion, to (cell area + 1,779 um2) / (0.5 x 67.77 um). The netlist of
the frozen RTL (run part-15, 20,607 cells at synthesis) gives a core of
137.6 x 67.8 um and an outline of 139.752 x 69.93 um, about 2.0:1, which the
top floorplan of 5.4 uses and which is a limit from the RTL freeze on (9).
The lane pass (2.7) adds its gates and pick copies to the netlist, and the
flow sizes the width for them by the same rule. The outline of that netlist
is taken from its first build and recorded with the run (9).

5.2 Partition placement
-----------------------

In its own frame the partition's west edge is the outer (link) edge and its
east edge the inner (spine) edge. The columns are listed below from west to
east.

==== ============================================================================
No.  Column
==== ============================================================================
1    three unpackers, each in a third of the height, link 0 at the south
2    west stack of 128x64 macros, links 0 (south) and 2 (north), in MY with pins
     to the east
3    shared channel with the FIFO pointers, synchronizers and prefetch
4    east 128x64 macro, link 1, flush with the south core edge, in R0 with pins
     to the west. Rows fill the place above it
5    aligner and converter
6    west stack of 64x64 macros, regions 0 (south) and 2 (north), in MY with pins
     to the east
7    shared channel with the queue control and output buffers
8    east stack of 64x64 macros, regions 1 (south) and 3 (north), in R0 with pins
     to the west
9    strip of 24 um along the inner edge with the head and popped-data
     registers, the lane gates of regions 2 and 3, the cfg\_ boundary
     registers and the pin buffers, under the top's M6 corridor of 5.5
==== ============================================================================

The macros are placed in R0 or MY only. Their M4 supply pins then run east to
west and are crossed by the partition's M5 straps. In each 64x64 stack one
macro is flush with the south core edge and one with the north, and the rows
between them (about 11.7 um) run through the stack. Every channel between
macros, and every strip between a macro and the core edge, is either at least
14 um wide or blocked, so that no short row is left beside a macro. A fifth
link would open a third 128x64 stack back to back with the east one.

The lanes run beside the popped data of their region (5.3), and the placer
puts their gates there. Those of regions 2 and 3 lie in the head strip, and
those of regions 0 and 1 fill the rows between the queue SRAMs, where the
converter's settings and the register read logic had been. Left to the
placer, the settings then went north into the queue channel and the read
logic west of the north-west queue SRAM, and their nets crossed that SRAM on
M6, its only horizontal layer (run part-19). A placement region therefore
holds the converter's setting registers, the ``cfg_rdata`` registers and the
logic that only they read between the deskew stacks and the lanes west of
the queue stacks. It is centred on the rows between the queue SRAMs and
made as tall as its cells need at the placement density (about 45 um), so
it also lies beside both SRAMs of the west queue stack. It ends 3 um short
of the westernmost lane. Reaching to the queue stack, it took the
rows under those lanes and moved their gates away from their pins (run
part-20). The region is removed after global placement, before the port
buffers and repair.

5.3 Partition pins
------------------

The partition's signal pins on the west and east edges are on M4, spread
along the 67.8 um of the core edge. The lane pins are on M5 on the south and
north edges. No lane lies within 0.107 um of a column of the top's
one-cut power stacks (every 5.4 um from the spine's centre), whose M5 pads
would block it in the select band's rows. The pins are listed below.

======= ========================================================== ====== ============
Edge    Pins                                                       Count  Pitch
======= ========================================================== ====== ============
west    link_valid, link_data, in three groups of 33 by link, link 99     0.68 um
        0 at the south
east    head\_ (28), cfg\_ (79), fc\_ (3), scan\_ (17), clk\_ (2),  131    0.52 um
        rst\_ (2)
north   lane_out                                                   384    free M5
                                                                          tracks
south   lane_in                                                    384    free M5
                                                                          tracks
======= ========================================================== ====== ============

Both clock pins are at mid-height of the east edge. The head status and pop
pins are within about 15 um of their registers. The supply pins are the M6
straps.

Each ``lane_out[i]`` lies straight above ``lane_in[i]``, so that the lanes
cross the channel between two partitions of a column as straight M5 wires.
The lanes stay beside their popped data, and lanes 0 and 1 of a bit lie side
by side, since one popped-data bit feeds both. The lanes of regions 2 and 3
are spread evenly over the free M5 tracks of the head strip. Those of
regions 0 and 1 take every free track over the two queue stacks, where M5 is
otherwise idle, and the nearest free tracks west of the west stack for the
rest. A lane over an SRAM reaches the rows only between the SRAMs of its
stack. No lane lies over the channel between the queue stacks. Lanes there
crossed the south edge of the north stack beside the queues' own pin nets,
and the partition's global route overflowed at that crossing (run part-18).
A free track keeps 0.072 um from every M5 strap, the kit's spacing beside a
wide wire. The floorplan stops if the head strip has fewer than 192 free
tracks or a lane track comes too close to a strap as drawn, and the
floorplan check fails a lane pin off its edge or a ``lane_out`` pin that is
not straight above its ``lane_in`` pin.

5.4 Top die
-----------

The top is near square, with two columns of four partitions and the merge
spine between them. The die size follows from the partition outline (5.1).
It is given below for the outline of the frozen RTL (run top-27). The
partition with the lane pass is sized again by the rule of 5.1, and the die
that follows from it is recorded with its run.

======== ================================================================== ========
Size     Parts                                                              Total
======== ================================================================== ========
width    5.4 um link strip, 139.8 um partition, 12.0 um spine, 139.8 um     302.3 um
         partition, 5.4 um link strip
height   10.8 um south band, 4 x 69.9 um partitions, 2 x 1.35 um channels,  321.3 um
         9.99 um select band, 18.1 um north band
======== ================================================================== ========

The west column holds ``u_part_0`` to ``u_part_3`` in R0 from south to north.
The east column holds ``u_part_4`` to ``u_part_7`` mirrored about the vertical
axis (MY), so that all outer edges lie on the die edge and all inner edges
face the spine. The partitions sit on a 2.16 um grid, the common multiple of
the row height and the M4 pitch, so that their rows and pin tracks match the
top's. The channel between two partitions is what rounds the partition height
up to that grid, except between the second and third rows, where the select
band adds 8.64 um for a channel of 9.99 um. The spine is at most 12 um, and
every channel is within the limit of 12 um (Oskaloosa-SDU requirements,
section 4). The bands are as narrow as their cells allow, so that the die,
302.3 x 321.3 um, stays within 6% of square.

The lane chains cross from each partition's ``lane_out`` pins to the
``lane_in`` pins above them on M5, whose wires run only on the track grid,
so every M5 pin of both columns must lie on one of the top's tracks. The top
and the partition share the kit's track pattern. Each link strip is
therefore a whole number of M5 pitches, and the spine is narrowed from 12 um
until the pins of the mirrored east column fall on the same phase. The
floorplan stops if a partition M5 pin lies off the top's tracks.

The M7 mesh is laid out from the spine's centre line (5.6), so the link
strips set where its outermost straps fall, and each strip is narrowed by
M5 pitches until those straps lie at least 1 um from the die edge, clear of
the link pins' access. With 6.0 um strips a strap lay 0.54 um from the edge
and the router left 735 violations beside the link pins (run top-25). With
5.4 um strips none of the 768 violations that sign-off reads lies within
8 um of either edge (run top-27).

The select band holds the merges' select and their ``head_pop``,
``head_pick`` and credit registers across the spine, where the rows give the
select's logic room in both directions. The select's region is placed at 40%
density, below the 55% of the rest, because at 7.83 um and 55% it held 466
of the 511 detailed route violations of run top-09. The link strips hold the
link input buffers. The north band holds the lane and output registers, the
registered ORs of the crossing check and the credit input registers. Its
18.1 um give about 660 horizontal tracks on M4 and M6 for the 400 wires that
fan out from the top of the spine to their pins. The lane chains enter it
from the north edges of ``u_part_3`` and ``u_part_7``, 768 wires on M5.
Placement regions keep the select, the output stage and the register port
in their bands until timing repair. Without them the placer left 608
output registers in row 3 of the spine and the register port's registers
in row 0 (run top-18). The south band holds the register port, the fast
control, the reset synchronizers and the clock entry. The floorplan is
shown in figure 2.

.. code-block:: text

   Figure 2. Top floorplan (302 x 321 um)

   +--------------------------------------------------------------+
   |       north band (18 um): lane and output registers          |
   +--+-----------------------+--------+-----------------------+--+
   |  | u_part_3          R0  |        | u_part_7          MY  |  |
   |  +-----------------------+        +-----------------------+  |
   |L | u_part_2              | spine  | u_part_6              |L |
   |i +-----------------------+ 12 um  +-----------------------+i |
   |n |   select band (10 um): select, pops, credits           |n |
   |k +-----------------------+        +-----------------------+k |
   |  | u_part_1              |        | u_part_5              |  |
   |  +-----------------------+        +-----------------------+  |
   |  | u_part_0              |        | u_part_4              |  |
   +--+-----------------------+--------+-----------------------+--+
   |   south band (11 um): register port, fast control, resets    |
   +--------------------------------------------------------------+

The top's pins are listed below.

======= ========================================================== ====== ======================
Edge    Ports                                                      Count  Pitch
======= ========================================================== ====== ======================
west    link_valid and link_data of links 0 to 11, each group      396    0.68 um beside a
        beside its partition                                              partition
east    links 12 to 23, in the same way                            396    0.68 um beside a
                                                                          partition
north   route_valid, route_eoc, route_data, credit_return          400    0.75 um
south   reg\_ (83), fc\_ (2), scan\_ (17), clk\_ (3), rst\_ (3)    108    2.7 um
======= ========================================================== ====== ======================

The credit returns enter on the north edge beside the route outputs, because
they come from the same receiver.

5.5 Spine routing
-----------------

The 224 head signals (status, pop and pick of the eight partitions) enter
the spine from the partitions' inner edges at their own rows, on horizontal
layers. The lane chains pass through the partitions and not the spine
(3.1). The vertical load is the status, pop and pick wires between each row
and the select at the centre, the register bus, and the route flags and
credit returns between the select band and the north band. The busiest cut
lies just north of the select. Its demand, counted as in the first plan, is
listed below.

==================================================== ========
Signals crossing the cut                             Count
==================================================== ========
head status of the four northern partitions          64
head_pop to them                                     16
head_pick to them                                    32
route_valid, route_eoc, credit_return                16
cfg\_, fc\_, reset and scan wires to the north half  106
total                                                234
==================================================== ========

The first plan counted 618, with the 384 lane bits of a chain in the spine,
and fell short of the placed top. There about 830 nets crossed each row of
partitions in the spine, 384 of them lane bits, against about 600 vertical
tracks, and the global route overflowed 4,715 times (run top-27). With the
lane row modules removed from the same database it overflowed 130 times
(run top-28). The route of the top with the lane pass is recorded with its
run.

The 12 um of the spine hold 250 vertical tracks on M5 and 187 on M7, 437 in
all, with M3 left to the spine's cells. The first plan's 618 wires left about
180 to climb to M7 over the inner part of the partitions. To let them reach M7
there, each partition keeps its own signals off M6 over the inner 23 um of its
outline, except for a band of 16 um at its clock and control pins, and its
abstract leaves M6 open in that corridor. The band is not an obstruction of
the abstract. It is listed in a keep-out file beside the LEF, which the top's
route stage turns into routing blockages on each instance, because as a macro
obstruction it left the top's global router no M7 track through the corridor
beside it. The placed abstract keeps out the whole band. The routed abstract
keeps out only the partition's own M6 wires in it (44 in run part-08), each
widened by one M6 pitch on every side, so the rest of the band is open to the
top. A top wire leaves the spine on M6 in the corridor and climbs to M7. The
two corridors add about 650 M7 tracks beside the mesh straps to the 437 of the
spine. The lanes of regions 2 and 3 run on M5 under the corridor and leave its
M6 open. Over the SRAMs M6 is the partition's only horizontal layer, so the
corridor ends 1 um east of the east queue stack, and the floorplan script
stops if it would reach the stack. The head strip east of that stack is 24 um
wide for this reason.

The corridor was 15 um wide at first (runs part-06 to part-07), and the
placed top's global route overflowed (run top-05). The register bus rows
(3.2), the select band (5.4), the 23 um corridor and its keep-out band
followed. In the trial global routes of run top-06 more than four
iterations made the overflow worse, so the top's route stage stops after
four and leaves the rest to the detailed router. The cells of each register
bus row are placed at the height of the partition pins that they serve. As
a bound, the 224 head signals, each on a vertical track of its own, would
take 224 of the spine's 437 tracks.

5.6 M7 reserve and power mesh
-----------------------------

20% of the 4,705 M7 tracks across the die, 941 tracks, stay empty for the
chip's own routing (Oskaloosa-SDU requirements, section 5). They form twenty
full-height stripes of 48 tracks (3.072 um), 960 tracks in all (20.4%), ten
over each column. Each stripe lies in the 4.86 um gap between two mesh
straps, so that the mesh keeps every strap. The stripes are spread over the
column at steps of about 12 um and moved to the nearest gap, which gives
pitches of 10.8 to 16.3 um. The innermost stripe keeps at least 28 um from
the spine, clear of the partitions' 23 um corridors.

Power comes from bumps on a 50 um grid for each rail, with the VDD grid
offset from the VSS grid by half a pitch in both directions. M9 and M8
carry no signals, so each is a mesh of 1.5 um straps at 5 um a rail, which
keeps the 1 um spacing that the deck asks between wide straps. A bump's
16 um pad covers three M9 straps of its rail and lies wholly on the die. A
column of VSS bumps runs on the VSS strap nearest the spine's centre line
(x = 152.35 um), and a row of VDD bumps through the die's centre height
(y = 160.785 um). The VDD columns stand on the VDD strap nearest half a
pitch west of the VSS columns and not east of that point (x = 24.85 to
274.85 um), and the VSS rows half a pitch north of the VDD rows, 42 VDD
and 30 VSS bumps in all. The spine's VSS rails meet one M7 strap, on the
spine's centre line (see below), so a cell at the spine's edge draws its
ground current along up to 6 um of rail: in a trial analysis of run
top-36's routed database, the VSS drop rose by 5.6 mV along the 5.7 um of
rail from that strap to the register clock's buffer at (145.8, 141.2 um). A VSS
bump over the spine, 8.5 um from that buffer, keeps the buffer within the
top's share (trials of the top-37 record). The earlier grid put its VSS
columns 12 um east of the VDD columns rather than half a pitch, with
columns of VDD bumps on the spine's west edge and of VSS bumps on its east
edge, and left the die's north-west corner 45 um from a VDD bump and its
south-east corner as far from a VSS bump: sign-off read 1.52% (VDD, at a
clock buffer in the north band) and 1.77% (VSS, at ``u_part_4`` in the
south-east) on run top-36.

With straps of 1.6 um at 25 um a rail, sign-off
read a top drop of 4.80% (VDD) and 8.00% (VSS) with the partitions' current
(run top-10), most of it in M8 and M9. M7 straps of 0.544 um, one VDD and one VSS every 10.8 um, cross each M6
strap of the partitions below, so every partition M6 strap is fed every
10.8 um a rail. Two straps in 10.8 um take about 10% of the M7 tracks.
The stacks from M2 to M7 are built with a cut pitch of 78 nm, which the V6
spacing rule needs. The spine's rails are 12 um long and meet one of these
straps a rail. More straps in the spine would shorten the rails' feed, but
each strap's stacks at every rail block the spine's M3 to M6 tracks: in
global-route trials on the clock tree database of run top-10, two extra
straps of 0.16 um raised the overflow from 9,301 to 10,430 and three of
0.288 um to 13,270, so the spine has no straps of its own. A mesh offset
with two straps across the spine instead of three took a trial global
route's overflow from 6,277 to 5,601, but it moved the partitions' feed
points, which raised the partition's VDD drop from 0.28% to 0.35% in an
analysis of the part-12 layout, and left the spine's rails up to 8.7 um
from a stack, so the offset was kept (top-12 trials). The mesh is laid
out from the spine's centre line, which carries its VSS strap, so that
both VDD straps of the spine lie 0.32 um inside its edges whatever the
partition's outline. Laid out from the core's edge, it put the east VDD
strap over the edge of part-15's narrower outline, where pdngen kept 74 of
its 594 via stacks to the rails, and the spine's east rails read 2.28% of
drop (run top-18). The floorplan stops if a strap over the spine reaches
fewer than half of its rails. Laid out from the centre line, the mesh
gives the top 1.20% of drop on VDD and 1.48% on VSS (run top-25).

Sign-off draws each partition's current at the midpoints of its M6 supply
straps, and drop along the strap to the nearest M7 strap of its rail
counted for about 0.9% of the top's VDD figure (top-13 record). Every
midpoint that no M7 strap of its rail covers therefore gets a 0.544 um
strap of its own on the nearest free track, clear of the reserve and the
spine: four of VDD and two of VSS with the outline of 5.1 (run top-18). A
drop probe on the placement of run top-16, whose older outline gave seven
such straps, read 1.136% (VDD) and 1.260% (VSS) with them, against 1.637%
and 1.278% without.

The partition's grid has M1 and M2 rails, M5 straps of 0.216 um at a pitch
of 1.35 um and M6 straps of 0.544 um at 2.7 um, each pitch holding one VDD
and one VSS strap, with its supply pins on M6. Six M5 straps of each rail
then land on the M4 supply pins of every SRAM. The first grid, with straps
every 5.4 um, reached each SRAM with one or two straps of a rail, some of
which only grazed its pins, and dropped 1.26% fed over all of its M6
(run part-05).

Over the corridor every second pair of M6 straps stops at the corridor's
west edge, with its M5 vias there, so that the corridor's straps stand at
5.4 um a rail and the top's M7 straps still meet one of each rail every
5.4 um. At full density the straps took half of the corridor's M6 tracks,
which the top's wires need to climb from the spine to M7. In the top's
trial global routes this took the overflow from 11,278 to 5,737 (top-12
trials).

5.7 IR budget
-------------

The static drop may reach 2% of the supply on each rail through the hierarchy
(Oskaloosa-SDU requirements, section 4). The drops of the two levels add, so
the limit is shared out as 0.4% in the partition and 1.6% at the top, 2.52 mV
and 10.08 mV at the 0.63 V of the slow corner, where the drop is judged with
the slow corner's cell power. The top is fed at the bumps,
each bump as three points along every M9 strap of its rail under its 16 um
pad. The
partition is fed at the via points where the top's M7 straps cross its M6
straps, not over all of its M6 pins, so that the drop along its straps is
counted. Sign-off takes the points over ``u_part_0``, 326 of VDD and 324 of
VSS, with every second strap pair stopped at the corridor and the top's
extra M7 straps over the midpoints of the partition's M6 straps (5.4). The mirrored
instances see other points, and a trial analysis on the placed tree read
0.29% for ``u_part_4`` against 0.36% for ``u_part_0`` (run part-08). SRAM power
is taken at 1.6 mW per 128x64 and 1.0 mW per 64x64 at full load. Sign-off
adds these figures to the SRAM models' own Liberty power, about 3.6 mW and
5.7 mW in the workload window (run part-05), so the drop is judged at about
five times the SRAM load of the requirements. A project script adds the two
drops of each rail, with the supply read from the slow corner's libraries.
On the final layouts of runs part-31 and top-38 the drops at SS are 0.395%
(partition) and 1.149% (top) on VDD, 1.543% in all, and 0.325% and 1.520%
on VSS, 1.844% in all.

5.8 Manufacturability rules
---------------------------

The rules of the requirements (section 5) are applied to the installed kit by
script and reported on the final layout:

* clock nets above the last buffer level route only on M5 and M6 in the
  partition and on M6 and M7 at the top, apart from pin access;
* every cell with five or more signal pins, the scan flip-flops and full
  adders among them, gets one site of padding on each side at every
  legalization;
* the M7 reserve of 5.6 holds no wire.

The rule report allows a trunk wire off its layers within 0.5 um of one of
its own pins, for the pin access, and counts every other piece.

6 Capacity and margins
======================

The main margins of the design are listed below and derived in the paragraphs
that follow.

====================== ============================== ========================== ==========
Figure                 Need                           Capacity                   Margin
====================== ============================== ========================== ==========
partition throughput   21 aligner cycles a crossing   27.5 cycles a crossing     6.5 cycles
latency                9 cycles at the most           7 cycles                   2 cycles
region output          50 stubs a crossing            53 stubs a crossing        6%
deskew write           2 stubs a link word            1 entry of 2 stubs a word  none
                                                                                 needed
skew between links     not set                        tolerance of 6.4           not set
====================== ============================== ========================== ==========

6.1 Throughput
--------------

The aligner issues one item a cycle. A crossing of the sustained load needs
20 stubs and one marker, 21 cycles against 27.5. Link markers are consumed
beside the issue, and a release is needed only once a crossing, so the limit
of one release every second cycle (2.4) costs nothing. The converter takes one
item a cycle, and a stub in two regions writes both queues in the same cycle,
so neither adds time.

6.2 Latency
-----------

The path from deskew SRAM read to route-queue write takes the stages below
when nothing stalls, against 9 cycles in the requirements (section 7).

====== ========================================
Stage  Work
====== ========================================
1      deskew SRAM read
2      prefetch register
3      aligner select and output register
4      converter stage 1
5      converter stage 2
6      converter stage 3, region tags
7      queue write, into the SRAM or the output
       buffer
====== ========================================

Counted in this way the path takes 7 cycles, 6 clock periods from the read
edge to the write edge. A stub that waits for the round robin behind stubs of
other links of its crossing takes up to 11 cycles.

6.3 Region output
-----------------

A region sends one beat a cycle. One of the 27.5 cycles of a crossing carries
the marker, and the other 26.5 carry up to 53 stubs. Under the sustained load
the eight partitions queue 8 x 20 x 1.25 = 200 stub entries a crossing, 50 for
each region on average. Two stubs a beat need stubs waiting in two partitions
or more. Full rate needs CREDIT_LIMIT to cover the credit loop, which is the
block's 6 cycles (3.1) plus the receiver's.

6.4 Skew between links
----------------------

A link may lag the latest link of its partition by the tolerance below
without losing a stub, however the stubs of each block fall on its eight
crossings within the sustained load. The load allows at most 20 stubs of a
partition in one crossing (Oskaloosa-SDU requirements, section 1), so one
link may carry up to 20 stubs of a crossing when the other links of its
partition carry none there.

Two stubs share an entry only when both complete in the same link word (2.1),
so a block of *m* stubs takes *S* = ceil(21 *m* / 32) stub entries for PS and
ceil(18 *m* / 32) for 2S. They are written one a word from word 1 of the
block, and the marker entry follows in word *B* = *S* + 1, so a block takes
*B* entries. A released crossing frees only the entries of its own stubs,
and the marker goes when the block's last crossing is released.

A leading link holds its entries longest when the stubs of each of its
blocks lie in the block's last *c* = ceil(*m* / 20) crossings, 20 to a
crossing. None of them is then freed before the aligner reaches crossing
*k*\ :sub:`0` = 8 - *c* of the block, and until then the link holds every
entry that it has written since the block's first word. A stub entry is
written only while two entries are free (2.3), so a stub is lost when it
arrives with 127 entries held. Counted from the block's first word, block
*i* starts at word 64 *i*, and the stub of its entry *j* (word 64 *i* +
*j*) finds *iB* + *j* - 1 entries held. The first stub that can be lost is
that of word

   *w* = 64 *i* + max(1, 128 - *iB*), with *i* the least number for which *iB* + *S* - 1 >= 127.

The stubs are safe while the leading link's first entry of the block is
freed before word *w*. That entry is freed latest when the lagging link's
stubs lie in the block's first *c* crossings. The lagging link, *L*
crossings late, then passes the crossings that follow its last stub only
with its marker (interface 5), which it writes 8 *L* + *B* words after the
block's first word on the leading links. The *G* = 8 - 2 *c* crossings
between the two links' stubs carry up to 20 stubs each of the other
leading links, which are already held, and the other leading links have
enough stubs to fill them at every accepted link count. From the marker's
word the aligner needs

* five core cycles for the write pointer's synchronizer and the prefetch
  (2.3), and two for the release of the lagging link's last crossing,
* for each of the *G* crossings, 20 stubs and its release, 22 cycles,
* up to 2 (LINKS - 1) stubs of crossing *k*\ :sub:`0`, since the round
  robin may take a stub of every other link before each of the two stubs
  of the leading link's first entry, and one cycle for the pop,

*N* = 8 + 22 *G* + 2 (LINKS - 1) core cycles in all, which are *N* /
3.4375 link words. The three entries of the read side's prefetch, which
the writer counts as free, cover the synchronized read pointer on the way
back. After that entry the aligner frees the link's entries faster than
the link writes them, so no stub is lost while

   8 *L* + *B* + *N* / 3.4375 < *w*.

The derivation takes the aligner at one item a core cycle. That holds
while no route queue reaches its stop (2.4). A partition's crossing adds
about six entries to each of its four queues when its stubs spread over the
regions, against a stop at 60, and the region outputs take 53 stubs a
crossing against the 50 of the sustained load (6.3). A region that stalls
delays the release by the length of its stall and shortens the tolerance
by as much. The tolerance keeps one crossing, 27.5 core cycles, in reserve
for the synchronizers' phases and short queue stops:

   *L* = ceil((*w* - *B* - *N* / 3.4375) / 8) - 2 crossings.

The tolerance at each accepted link count is given below. At the sustained
load the blocks carry 53 or 54 stubs at LINKS = 3, and the larger block is
taken.

======================= ======== ===== ===== ========== ========== ============== ========== ========== ==============
Stubs a crossing a link Stubs    *c*   *G*   *B* for PS *w* for PS Tolerance (PS) *B* for 2S *w* for 2S Tolerance (2S)
                        a block
======================= ======== ===== ===== ========== ========== ============== ========== ========== ==============
6.7 (LINKS = 3)         54       3     2     37         209        18             32         257        25
5 (LINKS = 4)           40       2     4     28         272        25             24         328        33
4 (LINKS = 5)           32       2     4     22         338        34             19         398        42
======================= ======== ===== ===== ========== ========== ============== ========== ========== ==============

*N* is 56 core cycles (16.3 words) at LINKS = 3, 102 (29.7) at LINKS = 4
and 104 (30.3) at LINKS = 5.

The tolerances were measured on the design with four placements of the
stubs, every link at the sustained load (53 or 54 stubs a block) and one
link of each partition sending its blocks the given number of crossings
after the other links of its partition. The top ran 400 crossings at
LINKS = 3, and one partition ran 300 at LINKS = 5. Runs differ in their
random stub fields and clock phases.

* The bench's sustained load, which deals the 20 stubs of each crossing of
  a partition to its links in turn. No stub was lost at a lag of 23
  crossings for PS links at LINKS = 3 in 100 runs, nor at 27 for 2S links,
  nor at 40 (PS) and 47 (2S) at LINKS = 5, in 100 runs each.
* Stubs placed at random on the crossings of each block. At a lag of 23
  (PS, LINKS = 3), 1 of 600 runs lost 2 stubs, counted in DROPPED: one
  block of a leading link carried 19 of its 54 stubs in its last crossing
  and 11 and 9 in the two before it.
* In each partition one leading link puts the stubs of each block into the
  block's last crossings, 20 to a crossing (20, 20 and 13 or 14 at LINKS =
  3, 20 and 12 at LINKS = 5). The other leading links spread theirs evenly
  over the first five crossings of a block (six at LINKS = 5), and the
  lagging link fills the room that they leave, so that no crossing of a
  partition carries more than 20 stubs. PS links at LINKS = 3 lost about
  520 of 63,900 stubs in every run at a lag of 22 and about 1,350 at 23,
  and none at 21 in 40 runs. 2S links at LINKS = 3 lost none at 26 or 27.
  At LINKS = 5, PS links lost stubs at 38 and 39 and none at 37 in 50 runs,
  and 2S links lost stubs at 45 and 46 and none at 44 in 50 runs.
* The placement of the derivation at LINKS = 3, from a stimulus plan that
  is not kept in the bench. In each partition the lagging link puts 20,
  20 and 14 stubs in the first three crossings of each block, leading link
  A 14, 20 and 20 in the last three, and leading link B 6, 20, 20 and 6 in
  crossings 2 to 5, so that every crossing of a partition carries 20
  stubs. The lagging link's blocks are held back by 8 *L* words, so that
  all links keep one block phase. In 4 runs at each lag, PS links lost no
  stub at 18 or 19, 384 of 64,000 at 20 and 1,536 at 21, and 2S links none
  at 25 or 26 and 1,040 at 27, in every run. Every lost stub was one of
  link A's and was counted in DROPPED.

Without its reserve the derivation allows 19 and 26 crossings (PS and 2S)
at LINKS = 3, 26 and 34 at LINKS = 4, and 35 and 43 at LINKS = 5. With its
own placement the first loss came one crossing above that, at 20 and 27.
Every tolerance of the table lies below each lag at which a stub was lost.
The measured cases are single placements, and they bound nothing. A link
that lags by more than the tolerance, or a placement beyond the sustained
load, loses the excess, which is dropped and counted in DROPPED (interface
4.5).

7 Timing budgets
================

7.1 Across the partition boundary
---------------------------------

The select and the pop across the partition boundary are two
register-to-register paths, and the lane chain takes a third, from the pick
copies and popped-data registers of a partition to the lane registers in the
north band. Their budgets are listed below against the 881.7 ps left by the
setup uncertainty.

==================== ================================ ===== ============================== ===== ====== ======
Path                 Partition part                   ps    Top part                       ps    Sum    Spare
==================== ================================ ===== ============================== ===== ====== ======
status to pop        clock to head status at the pin  150   wires to the spine centre,     520   670    212
                                                            select, head_pop setup
pop to head          head_pop pin to the output       400   clock to head_pop, wire to the 250   650    232
                     buffer and popped-data                 farthest partition
                     registers, setup included
popped data to lane  u_part_0: pick copies and        602   wires between the partitions   none  602    280
                     popped data to lane_out (233),         and into the north band,
                     then lane_in to lane_out in            column OR, lane register
                     u_part_1 to u_part_3 (3 x 123)         setup
==================== ================================ ===== ============================== ===== ====== ======

The spare covers the skew between the levels, up to 80 ps (4.2), and the 5%
derate, about 40 ps on the longest path. On the lane chain it must also hold
the top part, which has no budget of its own.

No split of the lane chain's cycle between the levels fits every partition,
because the chain of ``u_part_0`` passes three more partitions before it
reaches the lane registers and that of ``u_part_3`` none. The partition is
therefore held to two pin-to-pin budgets (7.2). The pick copies and popped
data must reach ``lane_out`` within 260 ps, and ``lane_in`` must reach
``lane_out`` within 150 ps, each less the 27.3 ps setup uncertainty. The
chain of ``u_part_0`` is the longest and takes at most 233 + 3 x 123 =
602 ps inside the partitions. Of the 881.7 ps, about 280 ps are then left
for the top's wires between the partitions and into the north band, the
column OR, the lane register's setup, the skew between the levels and the
derates. Flat timing of the two levels closes the whole chain.

7.2 Partition boundary constraints
----------------------------------

The partition is implemented against the boundary delays below. All are
referred to the mean clock arrival at the partition's port registers (4.3),
and their minimum is 0.

=========== ============================== ======= ======== ========================================
Group       Ports                          Type    Value    Reason
=========== ============================== ======= ======== ========================================
head        head_valid, head_eoc,          output  759 ps   period less the partition's 150 ps from
            head_next_valid,                                clock to pin (7.1)
            head_next_eoc
pop         head_pop, head_pick            input   250 ps   the top's share of the pop path. The
                                                            partition is timed against the rest of
                                                            the cycle, and its 400 ps is checked at
                                                            the top against the partition's timing
                                                            model. head_pick comes from registers
                                                            in the top with no logic after them and
                                                            arrives like head_pop
lane in     lane_in                        input   110 ps   the 260 ps of the lane outputs less the
                                                            150 ps of the feedthrough (7.1)
lane out    lane_out                       output  649 ps   period less the 260 ps from the pick
                                                            copies and popped data to the pin, into
                                                            3 fF (the next lane_in's port buffer
                                                            and the band's wire)
fast        fc_xing_strobe,                input   400 ps   from the top's distribution register
            fc_orbit_reset, fc_run                          over up to about 300 um of buffered
                                                            wire, registered at the partition input
cfg request cfg_valid, cfg_write,          input   400 ps   from the register stage of the
            cfg_addr, cfg_wdata                             partition's own row (3.2), well within
                                                            the budget kept from the first plan
cfg answer  cfg_done, cfg_rdata            output  500 ps   registered in the partition, with the
                                                            wire to its row's register stage
core reset  rst_core_n                     input   400 ps   from the top's distribution register
                                                            like the fast control. It loads only
                                                            the partition's two reset registers
link reset  rst_link_n                     input   500 ps   synchronized at the top, in the south
                                                            band
link        link_valid, link_data          input   1.5 ns   the top's 1.25 ns plus 250 ps for the
                                                            strip buffer and the wire to the pin.
                                                            The unpacker registers them at the pin
scan in     scan_in                        input   400 ps   chains continue from the neighbouring
                                                            partition or the top, with the wire
                                                            budget of the register bus
scan out    scan_out                       output  500 ps   the same
=========== ============================== ======= ======== ========================================

The partition's check also applies the 27.3 ps setup uncertainty, so the
head outputs must reach their pins within 123 ps of the clock, and the lane
paths are held to their budgets of 7.1 less the uncertainty. Every input
meets a port buffer, ``lane_in`` included, whose buffer is part of the 150 ps
feedthrough. ``scan_en`` is 0 in the functional mode and 1 in the shift mode
by case analysis.

8 Sizing
========

8.1 Links per partition
-----------------------

``LINKS`` is the sizing parameter of ``sdu_part`` (``sdu_pkg::LINKS``). It was
planned at 4 and is set to 3 after the first synthesis (8.2). The
requirements accept 3 to 5 links a partition, with the chip's link count
following and the partition's throughput of 20 stubs a crossing unchanged
(Oskaloosa-SDU requirements, section 2). The figures that move are listed
below.

================================ ========== ========== ==========
Figure                           LINKS = 3  LINKS = 4  LINKS = 5
================================ ========== ========== ==========
links of the chip                24         32         40
128x64 macros a partition        3          4          5
SRAMs of the chip                56         64         72
stubs a crossing a link          6.7        5          4
cells at first synthesis         20,188     24,198     28,225
area with macros (um2)           4,335      5,103      5,881
================================ ========== ========== ==========

The skew tolerance between the links of a partition moves with the link
count too (6.4). At 5 links the fifth 128x64 macro needs a third stack,
which widens the partition. The register map has room for five links.

8.2 Cell counts at first synthesis
----------------------------------

The partition was synthesized by the flow at the SS corner for each accepted
link count, from one RTL snapshot. LINKS = 3 gives the count nearest the
estimate of 21,000 cells, 812 under it, while LINKS = 4 is 3,198 over, so
LINKS = 3 was chosen. The counts are compared with the estimates below.

========== ==================== ==================================================
Level      Estimate             At first synthesis
========== ==================== ==================================================
partition  21,000               20,188 at LINKS = 3 (24,198 at 4, 28,225 at 5)
top        16,000               about 11,700 of its own, mapped before scan and
                                buffering
chip       184,000              about 20,188 x 8 + 11,700 = 173,200 before scan
                                and repair
========== ==================== ==================================================

The top's own logic is smaller than estimated. Synthesized alone, a merge maps
to about 2,055 cells, the top registers to 2,783 and the register port to
1,048. No logic was added to reach a size. The chip figure is taken before
scan insertion and repair, which add cells at both levels, against about
184,000 planned.

9 RTL freeze
============

The RTL is frozen at commit 8b93cc7. Its logic is that of commit 7a32be2,
and the later commit changed only comments. From the freeze an RTL change
needs a reason from a report, a review or a failing test, and the change
and its reason are recorded here.

The RTL changes before the freeze came from layout runs and power analysis.
The partition's root clock gates open in reset from a register (4.4), the lane
chain was built of one row module a row in the spine (until the change below),
the register bus is registered once a row (3.2), and each lane pick is
registered four times, one copy for every 12 bits of its lane (2.7). The clock
gating covers the register blocks of both levels, the register bus rows and
bridge, the crossing counters, the deskew read and write sides, the unpacker's
input word and block registers, the upper buffer slots, the merges' stage 2
crossings and the converter's data stages (4.4). The deskew read side asks for
the clock in reset through ``reset_open_q``, the link-side core reset
synchronizers take the same register, and each partition registers its core
reset once more (``rst_core_q``) so that the reset's buffer tree has a whole
cycle.

The figures that the freeze rests on are given in the following table.

============================== ============================================================
Item                           Figure
============================== ============================================================
coverage                       lines 99.62% and branches 98.93% (partition), 99.54% and
                               98.80% (top), held to 90% in continuous integration
partition                      run part-15, built from the frozen RTL: SIGNOFF PASS with 29
                               checks, setup +4.0 ps at SS, hold +2.0 ps at FF
top                            run top-18, built from the frozen RTL: to GDS, 21 sign-off
                               checks passed, the spine's route open
idle power ratio               14.2% (idle 9.444 mW, load 66.611 mW) on the final netlists
                               of runs part-15 and top-18 with their extracted parasitics
                               (target 15%)
partition outline              139.752 x 69.93 um (5.1)
============================== ============================================================

The partition outline of the frozen RTL is a limit of this specification
from the freeze on. The top floorplan (5.4) is built for it, and a
partition netlist that needs a larger outline needs an RTL change with
its reason.

After the freeze the lane chain moved from the spine into the partitions,
because its 384 lane bits overfilled the spine, where the top's global route
overflowed (runs top-27 and top-28, 5.5). The change was reviewed before it
was built (Oskaloosa-SDU design review, I1 to I8). It consists of the
following:

* ``sdu_lane_row`` is removed, and ``sdu_lane_pass`` in each partition ORs
  the partition's picked popped entries into its column's chain (2.7, 3.1).
* The partition's ``head_data`` outputs give way to ``head_pick``,
  ``lane_in`` and ``lane_out`` (5.3, 7.2).
* The four pick copies move from the merges into the partitions, on a pick
  gate of their own, and the merges' lane pick gate is removed (4.4).
* The merge registers the crossing ORs of a check beat and compares them one
  cycle later, on a check gate of its own (3.1). The mismatch flag, and with
  it the MISMATCH count, therefore comes one core cycle later than before.
  The route outputs are the same cycle for cycle.
* The lane pass adds cells to the partition, whose outline is sized again
  by the rule of 5.1 and widens with them. This change is the reason for the
  larger outline, which is recorded with the partition's first build of it
  (5.1, 5.4).
