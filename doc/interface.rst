.. ===========================================================================
.. interface.rst : ports, registers and resets of Oskaloosa-SDU
.. ===========================================================================

###################################
Oskaloosa-SDU interface datasheet
###################################

Oskaloosa-SDU receives stubs from 24 detector-module links, orders them by
bunch crossing and delivers them, converted to sector coordinates, to four
processing regions. Each of its eight partitions serves ``LINKS`` = 3 links.
The parameter accepts 3 to 5, and every port width and link number below
follows from it. This document gives everything that is visible at the
ports and registers of the top level ``sdu_top`` and of the hardened
partition ``sdu_part``. It is written so that the block can be verified from
it. Internal structure is in the specification.

1 Conventions
=============

A crossing is one 25 ns bunch crossing. Crossing numbers are 12 bits and run
from 0 to 3563, then return to 0. Crossing *a* is later than crossing *b* when
(*a* - *b*) mod 3564 lies between 1 and 1781. It is earlier when (*b* - *a*)
mod 3564 lies in that range. Every register address is a word address. All
resets are active low. "A cycle" without a clock name is a ``clk_core`` cycle.

2 Clocks
========

The three clocks are mutually asynchronous. The table gives each clock and
the ports timed against it.

======== ========= ========== =====================================================
Clock    Frequency Period     Ports timed against it
======== ========= ========== =====================================================
clk_core 1.1 GHz   909 ps     route\_, credit\_, fc\_
clk_link 320 MHz   3.125 ns   link\_
clk_reg  100 MHz   10 ns      reg\_
======== ========= ========== =====================================================

In scan shift mode every clock runs at 100 MHz with ``scan_en`` at 1, and the
``scan_`` ports are timed against ``clk_core`` at that frequency.

Port budgets are referred to the mean arrival of the port's clock at the
registers behind the port. The receiver of ``route_`` and the sender of
``credit_`` and ``fc_`` must therefore be clocked in step with that arrival.
The integration notes give the insertion delay from the ``clk_core`` pin to
those registers at each corner, which chip integration must match in its own
clock tree.

3 Top-level ports
=================

The top-level ports of ``sdu_top`` are listed below for ``LINKS`` = 3. Link *i*
of the top is link *k* = *i* mod 3 of partition *p* = *i* / 3, so links 0 to
11 enter on the west edge and links 12 to 23 on the east edge.

=================== ===== ====== ========== ===============================================
Port                Dir   Width  Clock      Function
=================== ===== ====== ========== ===============================================
clk_core            in    1      --         core clock
clk_link            in    1      --         link word clock
clk_reg             in    1      --         register port clock
rst_core_n          in    1      async      core reset
rst_link_n          in    1      async      link reset
rst_reg_n           in    1      async      register port reset
link_valid          in    24     clk_link   word valid, link *i* on bit *i*
link_data           in    768    clk_link   link word, link *i* on [32 *i* + 31 : 32 *i*]
route_valid         out   8      clk_core   lane valid, region *r* on [2 *r* + 1 : 2 *r*]
route_eoc           out   4      clk_core   end-of-crossing beat, region *r* on bit *r*
route_data          out   384    clk_core   region *r* lane *l* on [96 *r* + 48 *l* + 47 : 96 *r* + 48 *l*]
credit_return       in    4      clk_core   one credit returned, region *r* on bit *r*
fc_xing_strobe      in    1      clk_core   one pulse each crossing
fc_orbit_reset      in    1      clk_core   crossing counter to 0
reg_req             in    1      clk_reg    register request
reg_write           in    1      clk_reg    1 write, 0 read
reg_addr            in    16     clk_reg    word address
reg_wdata           in    32     clk_reg    write data
reg_ack             out   1      clk_reg    register acknowledge
reg_rdata           out   32     clk_reg    read data, valid while reg_ack is 1
scan_en             in    1      --         scan enable (0 in functional mode)
scan_in             in    8      clk_core   scan chain inputs
scan_out            out   8      clk_core   scan chain outputs
=================== ===== ====== ========== ===============================================

The port budgets of the requirements are given below. Each is a delay
outside the block within the port clock's period.

============== =================== ===========
Ports          Budget              Clock
============== =================== ===========
link\_         1.25 ns input       clk_link
route\_        450 ps output       clk_core
credit\_       410 ps input        clk_core
fc\_           500 ps input        clk_core
reg\_          5 ns input, output  clk_reg
============== =================== ===========

Every input is driven by a ``BUFx4_ASAP7_75t_R`` equivalent and every output
drives 4 fF, as stated in the constraints.

4 Link input
============

4.1 Word stream
---------------

Each link delivers one 32-bit word in every ``clk_link`` cycle in which
``link_valid`` is 1. A cycle with ``link_valid`` at 0 carries no word. Such
a cycle is idle between blocks. Inside a block it is a format error: it is
counted once and otherwise ignored, so the block continues with the next
valid word.

4.2 Block format
----------------

A block is 64 words and covers eight crossings. Word 0 is the header.

========= ======== ==========================================
Bits      Field    Meaning
========= ======== ==========================================
31:28     --       0
27        type     module type, 0 for 2S, 1 for PS
26:18     status   front-end status, not interpreted
17:6      crossing first crossing of the block, 0 to 3563
5:0       count    number of stubs, 0 to 63
========= ======== ==========================================

The stubs follow from word 1 on, most significant bit first, packed without
gaps across word boundaries. The rest of the block is zero padding. A stub of
a 2S module has 18 bits and a stub of a PS module has 21 bits.

====== =========== ===========
Field  2S bits     PS bits
====== =========== ===========
offset 17:15       20:18
chip   14:12       17:15
strip  11:4        14:7
bend   3:0         6:4
z      --          3:0
====== =========== ===========

The offset is the stub's crossing relative to the header, so the stub belongs
to crossing (header crossing + offset) mod 3564. Bend is a two's complement
number. Stubs of a block are in non-decreasing offset order. Sixty-three PS
stubs occupy 1,323 bits, less than the 2,016 bits after the header, so every
count fits in its block.

4.3 Lock and header check
-------------------------

While a link's enable is 0, its lock and framing are held clear and it does
not hunt. When the enable rises, and after a link reset while it is 1, the
link is unlocked and hunts for the block boundary. A word whose bits 31:28 are
0 and whose crossing field is below 3564 is a candidate. When the word that
arrives 64 valid words after a candidate is also a candidate and its crossing
is the first candidate's plus 8 (mod 3564), the link locks and that word is
processed as the header of a block. Otherwise hunting resumes with the word
after the checked word. No stub is extracted while hunting. Because zero
padding words are candidates too, finding lock can take up to 64 tries of 65
words, about 13 us.

While locked, each header is checked against the expected crossing, which is
the last accepted header's plus 8. A header passes only when its bits 31:28
are 0 and its crossing is the expected one, and it is then accepted. A header
that fails is counted as a header error, its stubs are not extracted and its
count field is added to the dropped-stub count. Its block marker is written
with the expected crossing plus 7, the last crossing the block should have
covered, and the expected crossing advances by 8 as if the header had
passed. Two consecutive failing headers lose lock, and the link
hunts again, starting with the word after the second failing header.

4.4 Stub errors
---------------

A stub whose offset is lower than the highest offset among the stubs of the
same block kept so far is dropped and counted as a format error. A cycle
without a valid word inside a block is a format error, as given in 4.1.

4.5 Deskew capacity
-------------------

Each link has a 128-entry deskew buffer. An entry holds up to two stubs, and
each block takes one further entry for its end marker. A stub is stored only
while at least two entries are free, so a marker that follows can always be
stored. A marker that finds no entry free is held, and a newer marker replaces
it until an entry becomes free. While a marker is held every new stub is
dropped. A dropped stub is counted in the link's DROPPED counter. The buffer
is never written when full.

The skew that a link can show against the other links of its partition
without losing a stub depends on the module type, the load and how the
stubs of a block fall on its crossings. The tolerance for the worst
placement that the sustained load of 20 stubs a crossing a partition
allows, its derivation and its measurement are given in the Oskaloosa-SDU
specification, section 6.4.

5 Ordering and release
======================

Each partition keeps a local crossing counter. ``fc_orbit_reset`` sets it to 0
and ``fc_xing_strobe`` increments it modulo 3564. ``fc_orbit_reset`` takes
precedence. Both inputs are sampled by the top and reach every partition
through the same number of registers, so every partition's counter holds the
same value in the same cycle. The top's own counter (CROSSING) runs one cycle
ahead of them, and the regions start at the same crossing as the partitions.

Nothing is delivered before the run bit (CONTROL bit 0) is set. While run is
0, and while a link's enable is 0, every entry of the link's deskew buffer is
read and discarded without being counted. When run rises, each partition
starts at crossing *n* equal to its local crossing counter.

A link has passed crossing *n* when its next unread stub belongs to a later
crossing, or its next entry is a marker of crossing *n* or later. A disabled
link has always passed. A stub of a crossing earlier than *n* is dropped and
counted in the link's LATE counter, and a marker earlier than *n* is
discarded. A stub or marker exactly 1782 crossings from *n* counts as
earlier.

Crossing *n* is released when every enabled link has passed it, or when the
timeout is due and every enabled link that has not passed *n* holds nothing in
its deskew buffer. The timeout is due when the local crossing counter *c*
shows (*c* - *n*) mod 3564 greater than TIMEOUT and less than 1782. A timeout
never passes a link that holds anything, a stub of *n* or an older item still
to be dropped, so a queue stop or credit stall does not make data late once it
has reached the core side of the buffer. A stub that reaches the core side
after its crossing was released by timeout is late. Crossing *n* is never
released while it is later than *c*. A release by timeout increments
TIMEOUT_COUNT. At the release an end-of-crossing marker of crossing *n* is
queued for all four regions and *n* advances by one.

All stubs of crossing *n* of a partition are queued before its marker for
*n*. Within a crossing the order of stubs is free. Stubs of different links of
one crossing may be interleaved in any order.

6 Coordinates and regions
=========================

Each stub is converted with the constants of its link (section 9).

======== ====== ===================================================================
Field    Bits   Value
======== ====== ===================================================================
phi      47:30  (PHI_OFFSET + ((*u* x PHI_SCALE) >> 6)) mod 2\ :sup:`18`
r        29:18  R_BASE
z        17:6   PS: (Z_OFFSET + z x Z_PITCH) mod 2\ :sup:`12`; 2S: Z_OFFSET
bend     5:0    (bend x BEND_GAIN) mod 64
======== ====== ===================================================================

Here *u* is {chip, strip}, an 11-bit unsigned number, PHI_SCALE is a 16-bit
two's complement number, the product is a signed 32-bit number and >> is an
arithmetic shift. Bend is sign-extended from 4 bits (2S) or 3 bits (PS) and
BEND_GAIN is unsigned.

A stub belongs to region *r* when PHI_LO[*r*] <= phi <= PHI_HI[*r*]
(unsigned). A stub that belongs to more than two regions is sent to the two
lowest-numbered ones and counted in TAG_ERRORS. A stub that belongs to no
region is counted in UNTAGGED and not sent.

7 Region output
===============

7.1 Beats
---------

Each region has its own output of one beat a cycle. A beat is a cycle in
which ``route_valid`` of the region is not 0 or ``route_eoc`` of the region
is 1.

============== ============ =========================================================
route_eoc[r]   route_valid  Beat
============== ============ =========================================================
0              00           no beat
0              01           one stub in lane 0
0              11           two stubs, lanes 0 and 1
1              00           end of crossing, lane 0 holds the marker word
============== ============ =========================================================

The value 10 of ``route_valid`` never occurs, and an end-of-crossing beat
never carries a stub. A stub lane carries the 48-bit coordinate of section 6.
The marker word has the crossing number in bits 11:0 and the truncated flag in
bit 12. All other bits of a marker word are 0, and so is every lane without a
valid, except in the first cycles of a core reset. A beat that is in a merge's
lane or output register when the core reset arrives leaves its data on the
lane for one cycle with ``route_valid`` at 0, about five cycles after the
assertion.

For each region the beats deliver crossing after crossing. A crossing is a
run of stub beats followed by its end-of-crossing beat, which carries its
number. Consecutive end-of-crossing beats carry consecutive crossing numbers
except where the region discarded (7.3). Every stub of the region from all
eight partitions for crossing *n* is delivered before the end-of-crossing beat
of *n*. With stubs waiting in two or more partitions the output carries two
stubs a beat.

7.2 Credits
-----------

A beat is sent only against a credit. When run rises the credit count of each
region is loaded with CREDIT_LIMIT[*r*]. Each beat uses one credit, and each
cycle with ``credit_return[r]`` at 1 returns one. Credit returns before run
are ignored. The count never exceeds 511. Before run is set, the receiver
must have discarded every beat of an earlier run and have no credit return in
flight.

7.3 Discard after a stall
-------------------------

Each region tracks its current crossing, which starts at the run crossing and
advances at each end-of-crossing beat. When the local crossing counter is more
than AGE_LIMIT crossings past the current crossing, the region enters discard,
unless the crossing's end-of-crossing is taken with a credit no later than one
cycle after the counter first shows that age. This happens after a long credit
stall and also when credits return too slowly for the data. In discard, beats
are taken from the partitions without credit and not sent, and each stub taken
counts in DISCARDED[*r*]. Credit returns are still counted.

Discard ends only at a crossing boundary. When an end-of-crossing is taken in
discard while a credit is available and the age is within AGE_LIMIT, that
end-of-crossing is discarded as well and normal output resumes with the next
crossing. If stubs of a crossing had been sent before discard began, the
first end-of-crossing taken in discard is that crossing's own. Its number is
kept, and on leaving discard the region first sends an end-of-crossing beat
with that number and the truncated flag set, counted in TRUNCATED[*r*]. The
receiver must treat the stubs before a truncated end-of-crossing as an
incomplete crossing. Crossings discarded whole leave no beat.

8 Register port
===============

8.1 Handshake
-------------

The register port uses a four-phase handshake on ``clk_reg``.

1. The master sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. These stay unchanged until ``reg_ack`` rises.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is 1.
3. The master lowers ``reg_req``.
4. The block lowers ``reg_ack``. The next request may then start.

``reg_addr[15:12]`` selects partition 0 to 7 or the top (8). Values 9 to 15
read 0 and ignore writes. Unmapped addresses read 0 and ignore writes, and so
do the unused bits of every register. For a write ``reg_rdata`` is 0 while
``reg_ack`` is 1. Between accesses ``reg_rdata`` keeps its last value, and it
is not reset. At the clock frequencies of section 2, an access takes five
``clk_reg`` cycles from the edge that first samples ``reg_req`` at 1 to the
edge that raises ``reg_ack`` for the top, for blocks 9 to 15 and for
partitions 0, 1, 4 and 5, and six cycles for partitions 2, 3, 6 and 7.
Register accesses and the traffic they observe are not ordered: a counter read
while traffic flows returns some value it held during the access.

8.2 Partition registers
-----------------------

The partition registers are listed below, with their reset values. Counters
are 16 bits, saturate at 65,535 and are cleared only by ``rst_core_n``.

================ ============== ===== ======================= ======================================================
Address          Name           Type  Reset                   Bits
================ ============== ===== ======================= ======================================================
0x000            STATUS         RO    --                      [2:0] link locked, [8] run seen, [27:16] crossing *n*
0x001            LINK_ENABLE    RW    0                       [2:0] link enable
0x002            TIMEOUT        RW    100                     [9:0] release timeout in crossings
0x003            TIMEOUT_COUNT  RO    0                       crossings released by timeout
0x004            TAG_ERRORS     RO    0                       stubs in more than two regions
0x005            UNTAGGED       RO    0                       stubs in no region
0x008 + 2 *r*    PHI_LO         RW    *r* x 65,536            [17:0] lower phi bound of region *r*
0x009 + 2 *r*    PHI_HI         RW    *r* x 65,536 + 65,535   [17:0] upper phi bound of region *r*
0x010 + 8 *k*    PHI_SCALE      RW    0x0100                  [15:0] phi scale of link *k*
0x011 + 8 *k*    PHI_OFFSET     RW    *k* x 16,384            [17:0] phi offset of link *k*
0x012 + 8 *k*    R_BASE         RW    0                       [11:0] radius of link *k*
0x013 + 8 *k*    Z              RW    0                       [11:0] Z_OFFSET, [23:16] Z_PITCH of link *k*
0x014 + 8 *k*    BEND_GAIN      RW    1                       [2:0] bend gain of link *k*
0x040 + 4 *k*    DROPPED        RO    0                       stubs of link *k* dropped (4.3, 4.5)
0x041 + 4 *k*    HEADER_ERRORS  RO    0                       header errors of link *k*
0x042 + 4 *k*    FORMAT_ERRORS  RO    0                       format errors of link *k*
0x043 + 4 *k*    LATE           RO    0                       late stubs of link *k* (section 5)
================ ============== ===== ======================= ======================================================

DROPPED, HEADER_ERRORS and FORMAT_ERRORS are updated when the aligner reads
the block's end marker, so a count appears some time after its event and
never while run is 0 or the link is disabled. The marker carries at most 255
dropped stubs, 15 header errors and 255 format errors, and a held marker that
a newer one replaces passes its counts on, saturating at those values. LATE
is counted when the aligner drops the stub.

A link's lock, or its loss, is registered at the ``clk_link`` edge after the
one that samples the confirming header, or the second failing header, at the
port, and then passes a two-stage synchronizer into ``clk_core``. STATUS
[2:0] therefore shows it one ``clk_link`` cycle and one to two ``clk_core``
cycles after that header is sampled (4.0 to 4.9 ns).

Writes to PHI_LO, PHI_HI and the link constants take effect for stubs
converted after the write. A write while stubs are in flight converts each
stub with either the old or the new value.

8.3 Top registers
-----------------

The top registers (block 8) are listed below. RUN_IGNORED, DISCARDED,
TRUNCATED and MISMATCH are 16 bits and saturate at 65,535.

============== ============== ===== ====== ======================================================
Address        Name           Type  Reset  Bits
============== ============== ===== ====== ======================================================
0x000          ID             RO    --     [7:0] links a partition (3), [15:8] partitions (8), [19:16] regions (4)
0x001          CONTROL        RW    0      [0] run
0x002          RUN_IGNORED    RO    0      writes to CONTROL ignored
0x003          CROSSING       RO    0      [11:0] local crossing counter
0x004          AGE_LIMIT      RW    1000   [9:0] discard age in crossings
0x010 + *r*    CREDIT_LIMIT   RW    16     [7:0] credits loaded at run
0x014 + *r*    CREDITS        RO    0      [8:0] current credit count
0x018 + *r*    BEATS          RO    0      beats sent (32 bits, wrapping)
0x01C + *r*    DISCARDED      RO    0      stubs discarded
0x020 + *r*    TRUNCATED      RO    0      truncated end-of-crossing beats sent
0x024 + *r*    MISMATCH       RO    0      end-of-crossing beats whose eight partition crossing numbers disagree with each other or with the region's current crossing
============== ============== ===== ====== ======================================================

Writing 1 to CONTROL bit 0 while run is 0 sets run. Once run is set, every
later write to CONTROL is ignored and counted in RUN_IGNORED. A write of 0
while run is 0 changes nothing and is not counted. Run is cleared only by
``rst_core_n``, so a new run needs a core reset. That reset restores
CREDIT_LIMIT to 16, so a CREDIT_LIMIT write after run is lost. MISMATCH also
counts end-of-crossing beats taken in discard. The bound of 1,023 on AGE_LIMIT
keeps every current crossing within half an orbit of the local counter.

9 Resets
========

Each reset is synchronized inside the block to its own clock and reaches
every partition through the same depth. Each has a minimum asserted length,
given below, which covers its synchronizers, the other domains that must see
it and the pipelines that it clears.

=========== ================== ==============================================================
Reset       Minimum length     Alone, it does the following
=========== ================== ==============================================================
rst_core_n  128 clk_core       clears every core register, counter and the run bit, empties
                               the deskew buffers (both sides) and the route queues; from
                               about three ``clk_reg`` cycles after its assertion until it
                               ends the register port raises no new ``reg_ack`` (one already
                               raised completes its four phases), and an access not yet
                               acknowledged is performed after it ends; no beat is sent
rst_link_n  32 clk_link        clears lock and framing of every link and empties every
                               deskew buffer (both sides); links are then "not passed" until
                               data arrives again, so crossings are released by timeout;
                               registers keep their values
rst_reg_n   16 clk_reg         clears the register port in both domains; an access in
                               flight is abandoned, and a write in flight may or may not
                               take effect; core traffic is not affected
=========== ================== ==============================================================

The lengths are 116 ns, 100 ns and 160 ns. A reset of any length at or above
its minimum, alone or together with the others, and starting in any cycle,
leaves the block in the state given above. No port accepts a transfer while
the logic behind it is in reset. Link words arriving while rst_link_n or
rst_core_n is asserted are ignored. Credit returns during rst_core_n are
ignored. A register request made during it waits and is performed after it
ends.

10 Partition ports
==================

The hardened partition ``sdu_part`` has the ports below (``LINKS`` = 3). The
edge is that of the partition's own frame, in which the link edge is west,
and the layer is that of the pin.

================= ===== ======= ========= ========= ====================================================
Port              Dir   Width   Clock     Edge      Function
================= ===== ======= ========= ========= ====================================================
clk_core          in    1       --        east M4   core clock
clk_link          in    1       --        east M4   link clock
rst_core_n        in    1       clk_core  east M4   core reset, synchronized at the top
rst_link_n        in    1       clk_link  east M4   link reset, synchronized at the top
link_valid        in    3       clk_link  west M4   as at the top, link *k* on bit *k*
link_data         in    96      clk_link  west M4   link *k* on [32 *k* + 31 : 32 *k*]
fc_xing_strobe    in    1       clk_core  east M4   crossing strobe, registered at the top
fc_orbit_reset    in    1       clk_core  east M4   orbit reset, registered at the top
fc_run            in    1       clk_core  east M4   run bit
cfg_valid         in    1       clk_core  east M4   register request, one cycle
cfg_write         in    1       clk_core  east M4   1 write
cfg_addr          in    12      clk_core  east M4   register address
cfg_wdata         in    32      clk_core  east M4   write data
cfg_done          out   1       clk_core  east M4   request done, two cycles after cfg_valid
cfg_rdata         out   32      clk_core  east M4   read data in the cfg_done cycle of a read, else 0
head_valid        out   4       clk_core  east M4   region *r*: head entry present
head_eoc          out   4       clk_core  east M4   region *r*: head entry is an end marker
head_next_valid   out   4       clk_core  east M4   region *r*: entry behind the head present
head_next_eoc     out   4       clk_core  east M4   region *r*: entry behind the head is an end marker
head_pop          in    4       clk_core  east M4   region *r*: pop the head
head_pick         in    8       clk_core  east M4   region *r*: [2 *r*] lane 0 pick, [2 *r* + 1] lane 1 pick
lane_in           in    384     clk_core  south M5  lane chain from the south, region *r* lane *l* on
                                                    [96 *r* + 48 *l* + 47 : 96 *r* + 48 *l*]
lane_out          out   384     clk_core  north M5  lane_in ORed with the picked entries, to the north,
                                                    in the bit order of lane_in
scan_en           in    1       --        east M4   scan enable
scan_in           in    8       clk_core  east M4   scan chain inputs
scan_out          out   8       clk_core  east M4   scan chain outputs
================= ===== ======= ========= ========= ====================================================

Every head output comes straight from a register. In a cycle in which
``head_pop[r]`` is 1, the head entry moves to the popped-data register and
the status outputs move up by one entry, both at the end of that cycle. A
pop while ``head_valid[r]`` is 0 is ignored. ``head_eoc[r]`` and
``head_next_eoc[r]`` are 0 while the matching valid is 0. The partition
accepts a pop in every cycle. A ``cfg_`` write takes effect at the end of the
cycle after ``cfg_valid``. A further ``cfg_valid`` may follow in the next
cycle, and every request is answered by its own ``cfg_done`` two cycles after
its ``cfg_valid``, in order.

``head_pick`` is given in the same cycle as the pop whose entry it selects.
In the next cycle, and only then, each lane of region *r* on ``lane_out`` is
that lane of ``lane_in`` ORed with the region's popped entry where its pick
was 1. In a cycle that follows no pick, and
after a core reset, ``lane_out`` equals ``lane_in``. ``lane_out`` is not
driven from a register. It follows ``lane_in`` combinationally, and its
budgets are given in the Oskaloosa-SDU specification, section 7.2. The
popped entry is not reset and is undefined until the first pop of its
region. A marker's popped entry has the crossing number in bits 11:0 and 0
elsewhere. When both picks of a region are 1, lane 0 carries the popped
entry and lane 1 the complement of its bits 11:0 in bits 11:0 and 0 in bits
47:12. The partitions of a column are chained from ``lane_out`` to the
``lane_in`` above, and ``lane_in`` of the southern partition is 0.
