============================================
Oskaloosa-SDU crossing-order protocol models
============================================

The crossing-order protocol carries every stub from its deskew FIFO, through
the aligner, converter and route queues of its partition, to the top merge of
each region it is tagged for, and closes every crossing with one
end-of-crossing marker per region. Two Murphi models check it with rumur at the
smallest sizes at which requests collide. The message model covers the whole
path at the level of entries, markers, pops and credits. The pipeline model
covers the aligner, converter and route-queue write of one partition cycle by
cycle, with the tables that the stop rule reads.

Both models keep a ghost record for every stub (its crossing, its regions and
its fate) and use it only in checks. Idle fields are undefined, so that states
that differ only in stale contents are not told apart.

1 Message model
===============

1.1 Contents
------------

The message model (``model/protocol/sdu_message.m``) contains the units listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Modelled behaviour
   * - Unpacker
     - Blocks of two crossings, each stub stored with its crossing, one marker
       right after the last stub with the block's last crossing and its
       dropped count. A stub entry is written only with two free entries and
       no pending marker, a marker with one free entry, otherwise it waits in
       the pending-marker register, and a newer marker replaces it with the
       counts added. One link can lose lock for one block (no entry at all).
   * - Deskew FIFO
     - Two entries, never written while full.
   * - Aligner
     - Current crossing n from lcc at run. A late stub is dropped and a marker
       older than n is discarded, its dropped count added to the link
       counter. One stub of crossing n is taken a cycle (round robin).
       Crossing n is released when every enabled link has passed it, or on
       timeout, never while n is later than lcc, and only when the stop rule
       allows.
   * - Converter and route queues
     - Up to two items in flight, fixed tags per link, markers to both queues.
       Queues of two entries, written while full is an error.
   * - Merge
     - Each region's merge registers ``head_pop`` and judges the entry
       behind the head for a partition popped in the current cycle. It sends
       a marker beat when all effective heads are markers and stub beats
       otherwise, spends one credit a beat, and keeps its current crossing
       cur, the discard mode and the truncated marker beat.
   * - Receiver and fast control
     - Credits return one at a time at any settled point. lcc advances one
       crossing at a time, and its run ends after the last data crossing
       plus TIMEOUT and two crossings.

All core units step together in one core cycle and act on the state at the
start of the cycle. Where a release and a take are ready in the same cycle,
both orders are explored.

The link table is fixed to keep the state count down. It is given below.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 16 26

   * - Link
     - Enabled
     - Blocks
     - Stubs
     - Regions
     - Lock loss
   * - 0 of partition 0
     - yes
     - 3
     - 1
     - 0
     - no
   * - 1 of partition 0
     - yes
     - 2
     - 1
     - 0 and 1
     - no
   * - 0 of partition 1
     - yes
     - 1
     - 1
     - 0
     - one block
   * - 1 of partition 1
     - no
     - 0
     - 0
     - none
     - no

Each stub's crossing offset in its block, the time of every entry within the
link's window and the credit returns are free.

1.2 Sizes
---------

The sizes of the message model are listed below against the design.

.. list-table::
   :header-rows: 1
   :widths: 44 18 38

   * - Quantity
     - Model
     - Design
   * - Partitions, links per partition
     - 2, 2
     - 8, 4
   * - Regions, lanes
     - 2, 2
     - 4, 2
   * - Orbit, half orbit (crossings)
     - 12, 6
     - 3564, 1782
   * - Crossings per block
     - 2
     - 8
   * - Deskew FIFO entries
     - 2
     - 128 and a two-entry prefetch
   * - Route queue entries, items in flight
     - 2, 2
     - 67, 5
   * - Credit limit
     - 1
     - CREDIT_LIMIT
   * - TIMEOUT, AGE_LIMIT (crossings)
     - 3, 4
     - registers (AGE_LIMIT default 1000)
   * - Link lead, link lag beyond its block (crossings)
     - 1, 1
     - no lead planned, lag up to the skew tolerance (Oskaloosa-SDU
       specification, section 6.4)

1.3 Checks
----------

The message model checks the properties below. A message that a state does
not expect stops the run with an ``Error`` statement.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Ownership
     - A stub is delivered at most once to each region, and only to a region
       it is tagged for. A stub that reaches the aligner, the converter or a
       queue in the wrong state is an error.
   * - Data
     - A delivered stub belongs to the crossing whose marker follows it on the
       region output. At the end of every run each stub is delivered,
       dropped, late or discarded, and each link's dropped counter equals the
       stubs that its unpacker dropped.
   * - Order
     - Markers leave each region in crossing order, one per crossing, with a
       crossing skipped only by a discard. The markers of one beat agree
       across partitions and with the merge's cur.
   * - Protocol
     - A pop while ``head_valid`` is low, a popped entry of another kind than
       the one judged, a FIFO or queue written while full, a discard begun
       for a crossing that is not older than AGE_LIMIT, and a discard begun
       while no region has been short of credit are errors.
   * - Progress
     - Rumur's deadlock detection (stuttering). A liveness property states
       that every reachable state can reach a clean end of run, so output
       always resumes once credits return. An invariant states that a
       settled merge with a credit leaves no beat waiting, and another that
       credits are conserved.

Nineteen cover statements must each be reached, among them a stub dropped
at the deskew write, a marker held pending and a pending marker replaced, a
late stub, a release on timeout, a link passed by a stub of a later crossing,
the stop rule holding the aligner, a partition judged on the entry behind
its head, discard entered after stubs of the crossing had left, and a
truncated marker sent.

1.4 Left out
------------

The model rests on one abstraction: the core settles after every outside
event, and link entries, crossing strobes and credit returns arrive only on
a settled core. A crossing is 27.5 core cycles and the model carries a few
entries a crossing, so the core work of one event fits well inside a
crossing. Races between a link write and a core cycle inside one burst are
therefore not explored in this model. The pipeline model explores them for
the aligner side.

The following are not in the message model:

* two stubs of one link in a block, and so two-stub deskew entries (the
  pipeline model has them),
* a lagging head status (the status registers follow the queue exactly),
* link enable changes in mid-run, later writes of the run bit, resets and
  the register port,
* header errors (a failing header acts as a block whose stubs are all
  dropped, which the model covers) and hunting longer than one block,
* untagged stubs, tag errors and saturating counts,
* round robin between more stub heads than lanes.

The run is finite. A region still in discard at the end of a run may owe its
truncated marker, because the marker of the next crossing would end the
discard. The model accepts that end state.

2 Pipeline model
================

2.1 Contents
------------

The pipeline model (``model/protocol/sdu_pipeline.m``) holds the core side of
one partition from the deskew FIFO to the route-queue heads, cycle by cycle.
Its tables and stages are listed below.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Element
     - Modelled behaviour
   * - Deskew FIFO and prefetch
     - Two entries per link. A read is issued while the prefetch and the
       read in flight hold fewer than two entries, and the entry arrives one
       cycle later.
   * - Aligner select
     - As in the message model, reading the prefetch heads. A two-stub entry
       gives up one stub a cycle.
   * - Stages
     - Select register, three converter stages and the region tag stage, each
       carrying a stub or a marker, with no stall.
   * - Route queue
     - SRAM of two entries and a three-entry output buffer with read-ahead of
       one cycle. No bypass.
   * - Tables
     - In-flight count and occupancy per region. The aligner issues only
       while every region's occupancy plus the in-flight count plus one is
       within the limit of five entries.

The inputs of every cycle are the merge's pops per region, the fast-control
strobe and the order of a release and a take. The only stalls are the stop
rule and a full prefetch. The link streams are fixed, as listed below, and
their timing is free within a lag of two crossings.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Link
     - Entries in order
   * - 0
     - stubs of crossings 0 and 1 in one entry, marker 1, stub of crossing 2,
       marker 3
   * - 1
     - stub of crossing 1, marker 1, marker 3

The stubs of crossings 0 and 1 on link 0 go to region 0 and region 1, the
other two to both regions. The stages give eight cycles from SRAM read to
queue write when nothing stalls.

2.2 Checks
----------

The pipeline model checks the properties below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - Overflow
     - A route-queue SRAM or a deskew FIFO written while full is an error.
       The occupancy and in-flight tables equal the entries they count, and
       the prefetch never holds more than two entries.
   * - Loss and duplication
     - A stub is written once to each tagged queue and popped once. When the
       run has drained, every stub is popped or counted.
   * - Order
     - Markers leave each queue in crossing order, and every stub leaves
       under the marker of its own crossing.
   * - Deadlock
     - Rumur's deadlock detection (stuttering).

Every transition other than the restart moves a stream, a stage, a queue or
lcc forward, so the absence of a stuttering deadlock means every state
reaches the end of its run. A liveness property was tried and dropped,
because its proof phase alone runs past five minutes. Nine cover statements
must be reached, among them the stop rule holding the aligner, a full SRAM,
a full prefetch, a two-stub entry split over two cycles and a queue written
while its head is popped.

2.3 Left out
------------

Crossing numbers are absolute in this model, so the orbit and its
half-orbit order are left to the message model. The merge's select is
replaced by free pops. A strobe comes only while the aligner waits, and
timing races against the strobe are left to the message model. The deskew
write side is reduced to the two-free-entry rule and a pending marker without
replacement, and latency is not checked.

3 Runs
======

The models are run by ``model/protocol/run.sh``, which builds each verifier
into ``build/model``, runs it with four threads and a five-minute limit, and
fails on an error, a deadlock, a cover not reached, a time-out or a missing
verdict. It takes model files as arguments to check other copies. The runs
of the models as committed are listed below. With the two builds the
script takes 4 minutes 33 seconds.

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 14 28

   * - Model
     - States
     - Rules fired
     - Time (s)
     - Result
   * - Message
     - 2,908,486
     - 3,720,290
     - 95
     - no error
   * - Pipeline
     - 3,712,469
     - 18,901,956
     - 69
     - no error

A copy of the message model whose select judges the head of a partition
popped in the current cycle, instead of the entry behind it, fails the
script within a second (34,868 states in the last run, a count that varies
with thread timing). It breaks the invariant that the merge crossing
never passes the aligners, because the same marker gives two marker beats.
The script exits with status 1 and prints the failed property.

The counterexamples of section 4 came from the runs below, each a copy of a
model with one setting changed. The state count of a failing run is where
the first error was found, and it varies with thread timing.

.. list-table::
   :header-rows: 1
   :widths: 10 46 16 28

   * - Finding
     - Change
     - States
     - Result
   * - 4.1
     - merge age without the half-orbit bound
     - 4,151
     - discard for a crossing not old
   * - 4.2
     - AGE_LIMIT equal to TIMEOUT (3)
     - 12,994
     - discard with no credit shortage
   * - 4.3
     - check that a region discards only when short of credit itself
     - 88,615
     - discard in a region with credit
   * - 4.4
     - orbit 8, pending marker written late, half orbit not older
     - 816,309
     - deadlock
   * - 4.5
     - stop rule from counters one cycle old
     - 2,012,312
     - queue SRAM written while full
   * - 4.6
     - stop-rule limit of six entries
     - 1,351,026
     - queue SRAM written while full

4 Findings
==========

4.1 Merge age of a crossing ahead of lcc
----------------------------------------

When the links of both partitions deliver crossing 0 early, both aligners
release it at lcc 0, which is allowed because n is not later than lcc. The
merge pops the marker and cur becomes 1. The age (lcc - cur) mod 3564 is then
3563, which is above AGE_LIMIT, so the region enters discard and drops the
stubs of crossing 1 although nothing has stalled.

Decision: a region enters discard only when (lcc - cur) mod 3564 is above
AGE_LIMIT and below 1782, as for the aligner timeout. Testbench case: link
data arriving one crossing ahead of the crossing strobe, with no discard
counted and every crossing delivered.

4.2 AGE_LIMIT not above TIMEOUT
-------------------------------

A link that loses lock makes its partition release every crossing on
timeout, when the crossing is TIMEOUT + 1 old. With AGE_LIMIT equal to
TIMEOUT the region's cur is then older than AGE_LIMIT, and every region
enters discard while every receiver returns its credits.

Decision: AGE_LIMIT must be at least TIMEOUT + 1, and the specification
states this bound for both registers. The model passes with AGE_LIMIT equal
to TIMEOUT + 1. Testbench case: one link silent, TIMEOUT set to AGE_LIMIT - 1,
with no discard counted and one marker a crossing on every region.

4.3 Credit stall of one region
------------------------------

All regions share the aligners through the stop rule. When region 0 holds
its credits, region 0's queues fill and the aligners stop, so the cur of
region 1 ages at the same rate and region 1 enters discard with it, although
its receiver returns every credit.

Decision: the age rule is kept per region, because it protects the crossing
window of every region. The specification states that a credit stall of one
region can make every region discard until the stalled region's discard
frees the aligners, and that each region counts its own discards.
Testbench case (run credit): region 0's credits held past an AGE_LIMIT of 40
while the other regions return every credit. At the bench's load the queues
hold about 18 crossings at the stop level, so region 0 reaches discard before
the aligners stop. The other regions pause, resume in order without a
discard and lose no stub, and region 0's discards are counted. The model's
two-entry queues stop the aligners first, which the RTL's queues do not.

4.4 Pending marker written late
-------------------------------

If the pending-marker register keeps its marker after an entry has freed,
the marker can reach the FIFO half an orbit after its crossing. A marker
exactly half an orbit from n is neither older nor later, so it is never read
and its link blocks (deadlock at orbit 8).

Decision: the pending marker is written in the first link cycle in which the
synchronized read pointer shows a free entry. An entry is older than n when
(n - a) mod 3564 is in 1 to 1782, so every head is current, later or older.
Testbench case: the aligner held by a credit stall while a link sends
blocks, with the pending marker written as soon as an entry frees, its
dropped count added to the previous one, and the dropped counter equal to
the stubs dropped.

4.5 Stop rule from registered counters
--------------------------------------

When the stop decision is taken from counters of the previous cycle, the
aligner issues one item after the limit is reached, and the route-queue SRAM
is written while full.

Decision: the stop rule is evaluated every cycle from the occupancy and
in-flight counters, updated in the cycle of the issue. If the stop signal is
registered for timing, the limit is lowered by one entry for each cycle of
delay. Testbench case: one region's pops held while a partition sends
back-to-back stubs to it, with the occupancy reaching the limit and never
passing it.

4.6 Route-queue limit
---------------------

The stop rule may count the three-entry output buffer, with the SRAM read in
flight counted in it, on top of the SRAM depth. A limit of one entry more
writes the SRAM while full.

Decision: the stop-rule limit is the SRAM depth plus three, which is 67
entries. The testbench case of 4.5 checks a peak occupancy of exactly 67.

5 Decisions without a counterexample
====================================

The models fix the following points, which the specification takes over.

* A release and a take ready in the same cycle may go in either order.
* Late stubs and old markers are read while the stop rule holds the aligner.
* A marker discarded as older than n still adds its dropped count.
* Discard ends at a marker popped in discard while a credit is available and
  the age of that marker's own crossing is within AGE_LIMIT. The truncated
  marker beat uses that credit and goes before any other beat.
* The head status shows the queue as it stands after the edge's pops and
  writes. A status that lags a write is safe in principle but was not
  checked.

6 Status in the design and the testbench
========================================

The RTL already follows each decision of section 4: the merge ages a crossing
only within half an orbit, an entry exactly 1782 crossings from *n* counts as
older, a held marker is written in the first link cycle that shows a free
entry, and the queue stop rule counts the items in flight with a margin of
four entries below the queue's capacity of 64. The specification states the
shared aging of section 4.3 and the integration notes ask for AGE_LIMIT above
TIMEOUT. The testbench cases of the findings are listed below with their
state.

======== ================================================================ ===================
Finding  Case                                                             State
======== ================================================================ ===================
4.1      link data one crossing ahead of the strobe, no discard           bench run credit
4.2      one silent link with TIMEOUT = AGE_LIMIT - 1, no discard         bench run fault
4.3      one region held while another returns every credit               bench run credit
4.4      held marker written as soon as an entry frees, with its count    bench run skew
4.5      occupancy at the stop level under back-to-back stubs             bench run credit
4.6      the same, at the RTL's limit of 64 entries in all                bench run credit
======== ================================================================ ===================
