.. ===========================================================================
.. specification.rst : units, clocks, floorplan and budgets of Oskaloosa-SDU
.. ===========================================================================

###############################
Oskaloosa-SDU specification
###############################

Oskaloosa-SDU is the stub unpacker and deskew core of a track-trigger back-end
ASIC. It takes stubs from 32 detector-module links, stores each link's stubs
with their full crossing number, releases them in crossing order, converts
their local fields into 48-bit sector coordinates and delivers them to four
processing regions. It is built on ASAP7 in two levels. The partition
``sdu_part`` serves four links and is hardened once and placed eight times.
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
partition's aligner takes the stubs of the current crossing from its four
FIFOs and releases the crossing when all enabled links have passed it. The
shared converter turns each stub into sector coordinates and tags it for up to
two regions. Four route queues, one for each region, hold the converted stubs
and the end-of-crossing markers. At the top, one merge for each region takes
the current crossing's stubs from the queue heads of the eight partitions and
sends them, two a beat, against credits from the receiver.

The data flow is shown in figure 1.

.. code-block:: text

   Figure 1. Data flow of one partition and one region of the top

   link_*     +-----------+    +-------------+
   --(x4)---->| unpacker  |--->| deskew FIFO |---+      clk_link | clk_core
              | clk_link  |    | 128x64 SRAM |   |
              +-----------+    +-------------+   v
                                           +-----------+   +-----------+
                                           | aligner   |-->| converter |
                                           | 4:1       |   | 16x16 MAC |
                                           +-----------+   +-----------+
                                                                 |
                           head_*   +--------------------+       |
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
sustained load             20 stubs a crossing a partition (5 a link), a quarter of
                           them in two regions
partitions                 8, with LINKS = 4 links each
SRAMs                      64, of which 32 are 128x64 (deskew) and 32 are 64x64
                           (route queues)
========================== ==========================================================

1.3 Levels
----------

The two levels are listed below.

========= ================ ====================== =============================================
Level     Instances        Clocks                 Contents
========= ================ ====================== =============================================
sdu_part  u_part_0 to      clk_core, clk_link     unpackers, deskew FIFOs, aligner, converter,
          u_part_7                                route queues, registers, crossing counter
sdu_top   one              clk_core, clk_link,    merges, register port bridge, top registers,
                           clk_reg                fast control, reset synchronizers
========= ================ ====================== =============================================

Partitions 0 to 3 form the west column from south to north and partitions 4
to 7 the east column. Scan flip-flops of ASAP7 have no asynchronous reset, so
all registers use a synchronous, active-low reset.

2 Partition units
=================

The units of the partition are listed below. Data flows from the outer (link)
edge to the inner (spine) edge.

====================== ======= =========== ====================================================
Unit                   Count   Clock       Function
====================== ======= =========== ====================================================
sdu_unpacker           LINKS   link        input register, framing and lock, stub extraction
                                           across word boundaries
sdu_deskew             LINKS   link, core  two-clock FIFO on a 128x64 SRAM, room rules,
                                           two-entry prefetch
sdu_aligner            1       core        release rule, 4:1 round-robin issue, end-of-crossing
                                           markers, timeout
sdu_converter          1       core        link constants, pipelined multiply-add, region tags
sdu_route_queue        4       core        FIFO on a 64x64 SRAM, output buffer, head and
                                           popped-data registers
sdu_part_regs          1       core        configuration, counters and status on the cfg\_ bus
sdu_crossing_counter   1       core        local crossing counter
====================== ======= =========== ====================================================

2.1 Unpacker
------------

The unpacker registers ``link_valid`` and ``link_data`` at its input and counts
the valid words of each block, so that a cycle without a valid word does not
advance the block. Framing, hunting and the header check follow the
Oskaloosa-SDU interface datasheet, section 4.3. When the check 64 valid words
after a candidate fails, hunting resumes with the word after the checked one.
Zero padding words pass as candidates, but each failed check moves the
candidate at least one word further within the block. A link therefore locks
after at most 64 failed checks of 65 words, about 13 us.

Stubs are extracted from word 1 on. Each word adds 32 bits to a residue of at
most 17 bits (2S) or 20 bits (PS), so a word completes at most two stubs.
Extraction stops after the header's count of stubs, which ends by word 42 at
the most (63 stubs of 21 bits). Each stub gets its full crossing number,
(header crossing + offset) mod 3564, and is packed into the stub format of
2.2. A staging buffer of up to three stubs pairs the stubs into entries ahead
of the write port, which writes at most one entry a link cycle.

Right after the last stub of a block, or after the header when the count is 0,
the unpacker writes one marker entry. The marker carries the block's last
crossing (header crossing + 7) together with the block's dropped-stub,
format-error and header-error counts. All counting is therefore done on the
core side, when the aligner reads the marker. A block whose header failed the
check is not extracted. Its count field is added to the dropped count, and its
marker carries the expected crossing plus 7.

``LINK_ENABLE`` reaches the unpacker through ``sdu_sync``. A disabled link is
ignored, loses lock and writes nothing.

2.2 Deskew entry
----------------

A deskew entry is 64 bits. A stub entry is laid out as follows.

======= ====================================================
Bits    Content
======= ====================================================
63      0
62      stub 1 valid (stub 0 is always valid)
61:31   stub 0
30:0    stub 1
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

The counts of a held marker are added into the newer marker that replaces it
(2.3). Because the fields saturate, a link counter can fall short of the true
count when more than 255 stubs are dropped under one marker. This happens only
while a marker is held during a long stall.

2.3 Deskew FIFO
---------------

Each deskew FIFO is a 128x64 SRAM (``sdu_sram_128x64``) written on
``clk_link`` and read on ``clk_core``. Its read and write pointers are 8-bit
Gray codes, and each is synchronized into the other domain by ``sdu_sync``.
The write side counts its free entries from its write pointer and the
synchronized read pointer, which can only underestimate them. The write side
applies the room rules below.

* A stub entry is written only while at least two entries are free. Otherwise
  its stubs are dropped and counted.
* A marker is written while at least one entry is free. Otherwise it is kept
  in the pending-marker register.
* A newer marker replaces a pending one, and the counts of both are added.
* While a marker is pending, each completed stub is dropped and counted. The
  pending marker is written as soon as one entry is free.
* The FIFO is not written when it is full.

The read side keeps a two-entry prefetch and reads the SRAM ahead of it, so
that the aligner can pop one entry a cycle. Its signals toward the
aligner are listed below.

==================== ==== ========================================================
Signal               Dir  Function
==================== ==== ========================================================
rd_valid             out  head entry present (registered)
rd_entry[63:0]       out  head entry (registered)
rd_next_valid        out  entry behind the head present (registered)
rd_next_entry[63:0]  out  entry behind the head (registered)
rd_pop               in   pop the head, at most one a cycle
rd_flush             in   while high, all entries are read and discarded, the
                          prefetch included
link_reset_seen      out  the link side is in reset (synchronized)
locked_core          out  link lock (synchronized)
==================== ==== ========================================================

The aligner holds ``rd_flush`` high while run is 0 and while the link is
disabled, so that no entry written before run or by a disabled link can be
taken later as data of a future crossing. Both sides of the FIFO are held in
reset while either side's reset is active, and each side sees the other's
reset through ``sdu_sync``. The SRAM contents are not cleared, and no entry
outside the pointers is ever read.

2.4 Aligner
-----------

The aligner keeps the current crossing *n*. When ``fc_run`` rises, *n* is
loaded from the local crossing counter, so that all eight partitions start at
the same crossing. The passed condition, the late rule and the release rule
are those of the Oskaloosa-SDU interface datasheet, section 5.

In each cycle the aligner issues one item to the converter. The item is the
end-of-crossing marker of *n* when *n* can be released. Otherwise it is one
stub of crossing *n*, taken round robin from the links whose next unread stub
belongs to *n*. A stub entry is popped when its last valid stub has been
taken. A stub of a crossing earlier than *n* is dropped and counted as late. A
marker earlier than *n* is popped, and its counts are added to the link's
counters. Markers are popped beside the issue and take no issue cycle. A
release by timeout does not wait for stubs of *n* that are still in a FIFO.
They are counted as late when they reach the head.

Issue stops while the occupancy of any route queue plus the items in flight
toward it could exceed its depth of 67 entries (64 in the SRAM and 3 in the
output buffer). A marker needs room in all four queues.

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

Only the aligner's datapath is on the gated pipeline branch (4.4). The
release decision, *n* and the passed terms run on the ungated branch, because
they must follow the local crossing counter while no data moves.

2.5 Converter
-------------

The converter computes the coordinate of the Oskaloosa-SDU interface
datasheet, section 6, with the constants of the stub's link. Its stages are
listed below.

====== ======================================================================
Stage  Work
====== ======================================================================
C1     select the link's constants, register u = {chip, strip}, z and bend
C2     partial products of u x PHI_SCALE reduced to two rows by carry-save
       adders, z x Z_PITCH, bend x BEND_GAIN
C3     final addition, arithmetic shift by 6, PHI_OFFSET added modulo
       2\ :sup:`18`, coordinate assembled
tag    phi compared with the four windows, two lowest regions kept, queue
       write enables formed
====== ======================================================================

The multiplier is split over C2 and C3 so that the padded full adders keep
slack at 1.1 GHz (Oskaloosa-SDU requirements, section 5). Markers pass through
unchanged and are written to all four queues. The converter writes the queues
through ``q_write[3:0]`` and ``q_entry[63:0]``. A stub tagged for two regions
writes both queues in the same cycle.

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
clock pins on ``clk_core``. The write clock is on the pipeline branch and the
read clock on the output branch. A three-entry output buffer reads ahead from
the SRAM and feeds the head registers, which sustains one pop a cycle.
``head_valid``, ``head_eoc``, ``head_next_valid`` and ``head_next_eoc``
describe the first two entries, and ``head_data`` is the popped-data
register. Their behaviour at the pins is given in the Oskaloosa-SDU interface
datasheet, section 10. The queue reports its occupancy to the aligner for the
stop rule.

2.7 Partition registers
-----------------------

``sdu_part_regs`` decodes the ``cfg_`` bus. It registers a request at its
input and raises ``cfg_done`` two cycles after ``cfg_valid`` at its pin, for
reads and writes alike, with ``cfg_rdata`` valid in that cycle. The register
map is given in the Oskaloosa-SDU interface datasheet, section 8.2. The
configuration registers load only on a write and sit behind leaf clock gates.
DROPPED, HEADER_ERRORS and FORMAT_ERRORS add the counts of each marker that
the aligner pops. LATE, TIMEOUT_COUNT, TAG_ERRORS and UNTAGGED count their
events as they occur.

2.8 Crossing counter
--------------------

``sdu_crossing_counter`` is set to 0 by ``fc_orbit_reset`` and otherwise
counts ``fc_xing_strobe`` modulo 3564. It resets to 0. The partition's copy
serves the aligner's start, release and timeout rules. The top's copy serves
the age rule of the merges (3.1).

2.9 Wrappers
------------

SRAMs, clock gates and synchronizers sit behind the wrappers below.

================= ============================ ==============================================
Wrapper           Contains                     Notes
================= ============================ ==============================================
sdu_sram_128x64   fakeregfile_128x64 as        read data valid the cycle after ren and held
                  u_macro                      while ren is low, write mask tied to ones
sdu_sram_64x64    fakeregfile_64x64 as u_macro the same, with 6-bit addresses
sdu_clock_gate    ICGx2_ASAP7_75t_R as u_icg   SE on scan_en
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
sdu_merge         4           core       select, head_pop registers, AND-OR lane chain, marker
                                         beats, credits, discard, output registers
sdu_reg_port      1           reg, core  four-phase handshake, crossing into the core clock,
                                         cfg\_ bus master
sdu_top_regs      1           core       run bit, age and credit limits, counters
sdu_fast_control  1           core       fast-control input registers and equal-depth
                                         distribution
sdu_reset_sync    3           each       reset synchronizers and equal-depth distribution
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
two partitions whose effective head is a stub, round robin. A beat is selected
only against a credit.

The timing of one pop decided in cycle *t* is given below.

====== ================================== ============================================
Cycle  Partition                          Top
====== ================================== ============================================
t      status of edge t at the pins       select reads status, or head_next\_* of a
                                          partition popped in t, and sets head_pop at
                                          the end of t
t+1    head_pop high. At the end of t+1   select judges head_next\_* of this partition
       the head entry moves to the
       popped-data register and the
       status moves up
t+2    head_data shows the popped entry   lane select, delayed two cycles, gates
                                          head_data into the AND-OR chain, and the
                                          lane registers load at the end of t+2
t+3    no action                          beat on route_valid, route_eoc and
                                          route_data
====== ================================== ============================================

The select and the ``head_pop`` registers sit at the vertical centre of the
spine, so that the loops to all eight partitions are about equally long. The
lane registers are the output registers in the north band.

A marker beat carries the merge's current crossing in lane 0. Where each
partition's ``head_data`` enters the spine, its crossing number is compared
with the current crossing, and a beat with any difference counts once in
MISMATCH.

The credit counter is loaded with CREDIT_LIMIT when run rises, and returns
that arrive before run are ignored. It is decremented when a beat is selected
in cycle *t*, and the beat leaves in cycle *t* + 3. ``credit_return`` is
registered in the north band and reaches the counter one cycle later. The
block's share of the credit loop is therefore 5 cycles.

The merge tracks its current crossing, loaded with the run crossing when its
copy of ``fc_run`` rises and advanced by each marker taken. When (local
crossing counter - current crossing) mod 3564 exceeds AGE_LIMIT, the region
enters discard. In discard the select pops without credit and counts each
stub taken in DISCARDED. Discard ends only at a marker. When a marker is taken
in discard while a credit is available and the age is within AGE_LIMIT, that
marker is discarded too, and normal output resumes with the next crossing. If
stubs of a crossing had been sent before discard began, the first marker taken
in discard is that crossing's own. Its number is kept, and on resuming the
merge first sends a marker beat with that number and the truncated flag (lane
0 bit 12). The visible behaviour is given in the Oskaloosa-SDU interface
datasheet, section 7.

3.2 Register port bridge
------------------------

``sdu_reg_port`` serves one four-phase access at a time. The request level is
synchronized into ``clk_core``. The address, write flag and write data are
held by the master until the acknowledge, so the core side samples them
without synchronizers once it sees the request. Address bits 15 to 12 select
partition 0 to 7, the top registers (8), or nothing (9 to 15, which read 0).
The core side issues ``cfg_valid`` to the addressed partition, waits for its
``cfg_done`` and holds the read data in a register. It then raises an
acknowledge level, which is synchronized into ``clk_reg`` and drives
``reg_ack``. The read data stays held until the acknowledge falls, so
``clk_reg`` samples it stable.

Each partition's ``cfg_rdata`` is gated by its ``cfg_done`` and ORed along
the spine into one 32-bit return to the bridge. The core side of the bridge
is held in reset with the partitions, so no ``cfg_valid`` is given to a
partition in reset, and an access that waits during a core reset completes
after it. When ``rst_reg_n`` resets the bridge in the middle of an access, a
``cfg_done`` that arrives afterwards is ignored. It cannot be taken for the
next access, because that access waits at least 16 ``clk_reg`` cycles.

3.3 Top registers
-----------------

``sdu_top_regs`` holds the run bit, AGE_LIMIT, the four CREDIT_LIMIT
registers and the top counters of the Oskaloosa-SDU interface datasheet,
section 8.3. Run rises once after each core reset, and later writes to
CONTROL are ignored and counted.

3.4 Fast control and run distribution
-------------------------------------

``fc_xing_strobe`` and ``fc_orbit_reset`` are registered at their pins in the
south band. Two more registers carry them, together with ``fc_run`` from the
run bit, to each partition. One sits in the spine beside the partition's row
and one at the partition's input. The top's crossing counter and the merges'
copy of ``fc_run`` pass through the same number of registers. The crossing
counters therefore hold the same value in the same cycle, and the aligners and
merges all start at the same crossing.

3.5 Reset synchronizers and reset lengths
-----------------------------------------

Each ``sdu_reset_sync`` synchronizes its raw reset with two flip-flops of its
own clock, so that assertion and release are both synchronous. The result
reaches each partition through the same registers as the fast control, one
beside the row and one at the partition input. Each domain sees the reset
state of the others through ``sdu_sync``. A crossing (deskew FIFO, register
bridge) holds both its sides in reset while either side is in reset.

Each reset must last long enough for its synchronizer and distribution and
for the slowest domain that must observe it. The lengths are derived below.

=========== ==================== ================================== ======= ======================
Reset       Own path             Slowest observer                   Needed  Minimum
=========== ==================== ================================== ======= ======================
rst_core_n  5 clk_core (4.5 ns)  bridge, 3 clk_reg (30 ns)          35 ns   128 clk_core (116 ns)
rst_link_n  5 clk_link (15.6 ns) deskew read sides, 3 clk_core (2.7 18 ns   32 clk_link (100 ns)
                                 ns)
rst_reg_n   3 clk_reg (30 ns)    bridge core side, 3 clk_core (2.7  33 ns   16 clk_reg (160 ns)
                                 ns)
=========== ==================== ================================== ======= ======================

The own path counts two synchronizer stages, two distribution stages (none for
``rst_reg_n``) and the cycle in which the reset acts. Each minimum holds more
than three times what is needed. What each reset does alone is given in the
Oskaloosa-SDU interface datasheet, section 9. Each clock must run while its
reset is asserted, because all resets are synchronous.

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
it. In the shift mode all clocks run at 100 MHz and are timed together.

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
they see the same 595 ps. In the partition, the gated and ungated branches are
balanced to the same insertion delay, and the clock pins of the 64 SRAMs count
in the skew like registers.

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
root. The branches are listed below.

============== ========================================== ========================================
Branch         Holds                                      Open while
============== ========================================== ========================================
pipeline       deskew read sides, aligner datapath,       a FIFO holds entries not yet in its
               converter, queue write sides               prefetch, the aligner can issue, or an
                                                          item is in flight to the queues
output         queue read sides, output buffers, head and a queue holds entries not yet in its
               popped-data registers                      output buffer, a queue write is in
                                                          flight, or any head_pop is high
ungated        synchronizers, crossing counter, aligner   always, with leaf gates on the
               control, registers and counters            configuration registers and counters
extraction     one unpacker's extraction datapath,        from the header to the last stub-bearing
               staging buffer and write side (clk_link)   word of a block, and until staging and
                                                          write side have drained
============== ========================================== ========================================

A root gate sees its clock about 200 ps before the registers that it feeds,
so its enable has about 200 ps less than a register path. The enables are
formed from registered state, and ``head_pop`` goes straight from its pin to
the output branch's gate.

With all links sending empty blocks, one marker a crossing passes through the
pipeline (about 8 cycles, 6.2) and through the output branch (about 4
cycles). The pipeline branch is then open about 30% of the time and the
output branch about 15%. The idle ratio is measured by the idle and workload
runs of the testbench.

4.5 Scan
--------

Each partition has 8 scan chains (``scan_in[7:0]``, ``scan_out[7:0]``,
``scan_en``), declared as ports in the RTL, where ``scan_out`` is tied low.
The chains are stitched into the placed netlist. The top has 8 chains of its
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
estimate is derived below. The first synthesis replaces the cell area.

============================== ====================================================
Item                           Value
============================== ====================================================
standard cells                 21,000 at 0.15 um2 with scan and padding, 3,150 um2
128x64 macros                  4 x 8.36 x 33.6 um, 1,124 um2
64x64 macros                   4 x 8.36 x 28.0 um, 936 um2
core area at 50%               2 x 5,210 um2 = 10,420 um2
core at 2.2:1                  151.4 x 68.8 um
core height                    249 rows, 67.23 um, which holds a stack of two
                               128x64 macros (67.2 um)
core width                     152.2 um (51% at the estimate)
outline                        155.0 x 70.0 um, 2.2:1
============================== ====================================================

The core height is set by the stack of two 128x64 macros, so that the stacks
are flush with both core edges. At first synthesis only the width is resized,
to (cell area + 2,060 um2) / (0.5 x 67.23 um).

5.2 Partition placement
-----------------------

In its own frame the partition's west edge is the outer (link) edge and its
east edge the inner (spine) edge. The columns are listed below from west to
east.

==== ============================================================================
No.  Column
==== ============================================================================
1    four unpackers, each in a quarter of the height, link 0 at the south
2    west stack of 128x64 macros, links 0 (south) and 2 (north), in MY with pins
     to the east
3    shared channel with the FIFO pointers, synchronizers and prefetch
4    east stack of 128x64 macros, links 1 (south) and 3 (north), in R0 with pins
     to the west
5    aligner and converter
6    west stack of 64x64 macros, regions 0 (south) and 1 (north), in MY with pins
     to the east
7    shared channel with the queue control and output buffers
8    east stack of 64x64 macros, regions 2 (south) and 3 (north), in R0 with pins
     to the west
9    strip of at least 14 um along the inner edge with the head and popped-data
     registers, the cfg\_ boundary registers and the pin buffers
==== ============================================================================

The macros are placed in R0 or MY only. Their M4 supply pins then run east to
west and are crossed by the partition's M5 straps. The 64x64 stacks (56 um)
are flush with the south core edge, and the 11.2 um above them is blocked.
Every channel between macros, and every strip between a macro and the core
edge, is either at least 14 um wide or blocked, so that no short row is left
beside a macro.

5.3 Partition pins
------------------

The partition's signal pins are on M4, spread along the 67.2 um of the core
edge. They are listed below.

======= ========================================================== ====== ============
Edge    Pins                                                       Count  Pitch
======= ========================================================== ====== ============
west    link_valid, link_data, in four groups of 33 by link, link  132    0.51 um
        0 at the south
east    head\_ (212), cfg\_ (79), fc\_ (3), scan\_ (17), clk\_     315    0.21 um
        (2), rst\_ (2)
north   none                                                       0      none
south   none                                                       0      none
======= ========================================================== ====== ============

Both clock pins are at mid-height of the east edge. The head pins are within
about 15 um of their registers. The supply pins are the M6 straps.

5.4 Top die
-----------

The top is near square, with two columns of four partitions and the merge
spine between them. The die size follows from the partition outline, as given
below.

======== ================================================================== ========
Size     Parts                                                              Total
======== ================================================================== ========
width    5 um link strip, 155 um partition, 12 um spine, 155 um partition,  332 um
         5 um link strip
height   12 um south band, 4 x 70 um partitions, 3 x 6 um channels, 20 um   330 um
         north band
======== ================================================================== ========

The west column holds ``u_part_0`` to ``u_part_3`` in R0 from south to north.
The east column holds ``u_part_4`` to ``u_part_7`` mirrored about the vertical
axis (MY), so that all outer edges lie on the die edge and all inner edges
face the spine. The channels between partitions are 6 um wide and the spine
12 um, within the limit of 12 um (Oskaloosa-SDU requirements, section 4). The
link strips hold the link input buffers. The north band holds the lane and
output registers and the credit input registers. Its 20 um give 728
horizontal tracks on M4 and M6 for the 400 wires that fan out from the top of
the spine to their pins. The south band holds the register port, the fast
control, the reset synchronizers and the clock entry. The floorplan is shown
in figure 2.

.. code-block:: text

   Figure 2. Top floorplan (332 x 330 um)

   +--------------------------------------------------------------+
   |        north band (20 um): lane and output registers         |
   +--+-----------------------+--------+-----------------------+--+
   |  | u_part_3          R0  |        | u_part_7          MY  |  |
   |  +-----------------------+        +-----------------------+  |
   |L | u_part_2              | spine  | u_part_6              |L |
   |i +-----------------------+ 12 um  +-----------------------+i |
   |n | u_part_1              |-select-| u_part_5              |n |
   |k +-----------------------+        +-----------------------+k |
   |  | u_part_0              |        | u_part_4              |  |
   +--+-----------------------+--------+-----------------------+--+
   |   south band (12 um): register port, fast control, resets    |
   +--------------------------------------------------------------+

The top's pins are listed below.

======= ========================================================== ====== ======================
Edge    Ports                                                      Count  Pitch
======= ========================================================== ====== ======================
west    link_valid and link_data of links 0 to 15, each group      528    0.51 um beside a
        beside its partition                                              partition
east    links 16 to 31, in the same way                            528    0.51 um beside a
                                                                          partition
north   route_valid, route_eoc, route_data, credit_return          400    0.83 um
south   reg\_ (83), fc\_ (2), scan\_ (17), clk\_ (3), rst\_ (3)    108    3.1 um
======= ========================================================== ====== ======================

The credit returns enter on the north edge beside the route outputs, because
they come from the same receiver.

5.5 Spine routing
-----------------

The 1,664 head signals enter the spine from the partitions' inner edges at
their own rows, on horizontal layers. The vertical load is the AND-OR chain,
which carries the 384 lane bits past each row to the north band, and the
status, pop and lane-select wires between each row and the select at the
centre. The busiest cut lies just north of the select. Its demand is listed
below.

==================================================== ========
Signals crossing the cut                             Count
==================================================== ========
lane bits of the AND-OR chain                        384
head status of the four northern partitions          64
head_pop to them                                     16
delayed lane selects to their rows                   32
route_valid, route_eoc, credit_return                16
cfg\_, fc\_, reset and scan wires to the north half  106
total                                                618
==================================================== ========

The 12 um of the spine hold 250 vertical tracks on M5 and 187 on M7, 437 in
all, with M3 left to the spine's cells. About 180 wires therefore climb to
M7 over the inner part of the partitions. The inner 20 um of each column offer
about 560 M7 tracks beside the power mesh, and no reserved stripe lies there
(5.6). As a bound, with each of the 1,664 head signals and 384 lane bits on a
vertical track of its own, the demand of 2,048 tracks is set against 437 in
the spine and about 3,290 on M7 over the two columns. That is about 55% of the
supply.

5.6 M7 reserve and power mesh
-----------------------------

20% of the 5,188 M7 tracks across the die, 1,040 tracks, stay empty for the
chip's own routing (Oskaloosa-SDU requirements, section 5). They form ten
full-height stripes of 104 tracks (6.66 um), five over each column at a pitch
of 27 um. In the west column their west edges lie at 15.3, 42.3, 69.3, 96.3
and 123.3 um, and the east column mirrors them. The innermost stripe ends 30
um from the spine.

Power comes from bumps on a 50 um grid for each rail, with the VDD and VSS
grids offset by half a pitch. M9 and M8 carry it at no more than 30 um a rail.
M7 straps of 0.54 um, one VDD and one VSS every 10.8 um, lie outside the
reserved stripes and cross each M6 strap of the partitions below. Two straps
in 10.8 um take about 10% of the M7 tracks. Beside a reserved stripe the gap
between straps of one rail grows to about 17.5 um. The partition's grid has
M1 and M2 rails and M5 and M6 straps, with its supply pins on M6. Its M5
straps cross the SRAMs' M4 supply pins.

5.7 IR budget
-------------

The static drop may reach 2% of the supply on each rail through the hierarchy
(Oskaloosa-SDU requirements, section 4). The drops of the two levels add, so
the limit is shared out as 0.4% in the partition and 1.6% at the top, 2.8 mV
and 11.2 mV at the 0.7 V of the typical corner. The top is fed at the bumps.
The partition is fed at the via points where the top's M7 straps cross its M6
straps, not over all of its M6 pins, so that the drop along its M6 straps is
counted. With a feed every 17.5 um at the most, against 90 um for a sparse
feed, the spreading drop along M6 falls by a factor of (17.5 / 90)\ :sup:`2`,
from about 10 mV to about 0.4 mV. Most of the partition's 2.8 mV is then left
for M1, M2 and M5. SRAM power is taken at 1.6 mW per 128x64 and 1.0 mW per
64x64 at full load, 10.4 mW a partition. A project script adds the two drops
of each rail.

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

6 Capacity and margins
======================

The main margins of the design are listed below and derived in the paragraphs
that follow.

====================== ============================== ========================== ==========
Figure                 Need                           Capacity                   Margin
====================== ============================== ========================== ==========
partition throughput   21 aligner cycles a crossing   27.5 cycles a crossing     6.5 cycles
latency                9 cycles at the most           8 cycles                   1 cycle
region output          50 stubs a crossing            53 stubs a crossing        6%
deskew write           2 stubs a link word            1 entry of 2 stubs a word  none
                                                                                 needed
skew between links     not set                        40 crossings at 5 stubs a  not set
                                                      crossing a link
====================== ============================== ========================== ==========

6.1 Throughput
--------------

The aligner issues one item a cycle. A crossing of the sustained load needs
20 stubs and one marker, 21 cycles against 27.5. Link markers are popped
beside the issue. The converter takes one item a cycle, and a stub in two
regions writes both queues in the same cycle, so neither adds time.

6.2 Latency
-----------

The path from deskew SRAM read to route-queue write takes the cycles below
when nothing stalls, against 9 in the requirements (section 7).

====== ========================================
Cycle  Stage
====== ========================================
1      deskew SRAM read
2      prefetch register
3      aligner select
4      converter C1
5      converter C2
6      converter C3
7      region tag
8      queue write
====== ========================================

6.3 Region output
-----------------

A region sends one beat a cycle. One of the 27.5 cycles of a crossing carries
the marker, and the other 26.5 carry up to 53 stubs. Under the sustained load
the eight partitions queue 8 x 20 x 1.25 = 200 stub entries a crossing, 50 for
each region on average. Two stubs a beat need stubs waiting in two partitions
or more. Full rate needs CREDIT_LIMIT to cover the credit loop, which is the
block's 5 cycles (3.1) plus the receiver's.

6.4 Skew between links
----------------------

The tolerance of 40 crossings at 5 stubs a crossing a link follows from 128
entries at 2.625 entries a crossing, less one block (Oskaloosa-SDU interface
datasheet, section 4.5). For *s* stubs a crossing a link it is
128 / (*s* / 2 + 1/8) - 8 crossings.

7 Timing budgets
================

7.1 Across the partition boundary
---------------------------------

The select and the pop across the partition boundary are two
register-to-register paths, and the popped data takes a third. Their budgets
are listed below against the 881.7 ps left by the setup uncertainty.

==================== ============================ ===== ============================== ===== ====== ======
Path                 Partition part               ps    Top part                       ps    Sum    Spare
==================== ============================ ===== ============================== ===== ====== ======
status to pop        clock to head status at the  150   wires to the spine centre,     520   670    212
                     pin                                select, head_pop setup
pop to head          head_pop pin to the output   400   clock to head_pop, wire to the 250   650    232
                     buffer and popped-data             farthest partition
                     registers, setup included
popped data to lane  clock to head_data at the    150   AND-OR chain to the lane       600   750    132
                     pin                                registers
==================== ============================ ===== ============================== ===== ====== ======

The spare covers the skew between the levels, up to 80 ps (4.2), and the 5%
derate, about 40 ps on the longest path. The popped-data path keeps about 14
ps beyond both.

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
            head_next_eoc, head_data
pop         head_pop                       input   250 ps   the top's share of the pop path. The
                                                            partition is timed against the rest of
                                                            the cycle, and its 400 ps is checked at
                                                            the top against the partition's timing
                                                            model
fast        fc_xing_strobe,                input   450 ps   registered in the spine beside the row
            fc_orbit_reset, fc_run                          and at the partition input, so the cycle
                                                            is split evenly
cfg request cfg_valid, cfg_write,          input   450 ps   registered on both sides, split evenly
            cfg_addr, cfg_wdata
cfg answer  cfg_done, cfg_rdata            output  450 ps   registered in the partition, with the
                                                            other half for the OR chain to the
                                                            bridge
core reset  rst_core_n                     input   450 ps   registered at the partition input, split
                                                            evenly
link reset  rst_link_n                     input   1.56 ns  the same split of the clk_link period
link        link_valid, link_data          input   1.45 ns  the top's 1.25 ns plus 200 ps for the
                                                            strip buffer and the wire to the pin.
                                                            The unpacker registers them at the pin
scan        scan_in, scan_out              both    5 ns     shift mode only, half the 10 ns period
=========== ============================== ======= ======== ========================================

The partition's check also applies the 27.3 ps setup uncertainty, so the
head outputs must reach their pins within 123 ps of the clock. ``scan_en`` is
0 in the functional mode and 1 in the shift mode by case analysis.

8 Sizing
========

8.1 Links per partition
-----------------------

``LINKS`` is the sizing parameter of ``sdu_part``. It is planned at 4 and
accepted from 3 to 5 (Oskaloosa-SDU requirements, section 2). The chip's link
count follows, and the partition's throughput of 20 stubs a crossing is
unchanged. The figures that move are listed below.

============================ ========== ========== ==========
Figure                       LINKS = 3  LINKS = 4  LINKS = 5
============================ ========== ========== ==========
links of the chip            24         32         40
128x64 macros a partition    3          4          5
SRAMs of the chip            56         64         72
stubs a crossing a link      6.7        5          4
skew tolerance (crossings)   29         40         52
============================ ========== ========== ==========

At 5 links the fifth 128x64 macro needs a third stack, which widens the
partition. The register map has room for five links.

8.2 Cell counts at first synthesis
----------------------------------

The cell counts are estimates until the first synthesis. The measured counts
are entered in the table below when it has run.

========== ==================== ==============================
Level      Estimate             At first synthesis
========== ==================== ==============================
partition  21,000               to be measured
top        16,000               to be measured
chip       184,000              to be measured
========== ==================== ==============================

9 RTL freeze status
===================

The RTL is not yet frozen. At the freeze the partition outline of 5.1, resized
from the first synthesis, joins the specification's limits, and coverage joins
the checks of continuous integration.
