.. ===========================================================================
.. part_08_signoff.rst : partition with port margins and a 23 um corridor
.. ===========================================================================

#########################################################
part-08: port margins, scan_out buffers, wider corridor
#########################################################

1 What was run
==============

The partition flow from floorplan on 6 threads after the changes that
part-07 called for, then ``signoff run signoff/sdu_part.toml`` on 6 jobs
without ``--record``. The changes were: in the flow only, the core reset
repaired against 30 ps more input delay, the head outputs against 15 ps more
output delay and the scan inputs' hold against an input 40 ps earlier; a
port buffer on each scan_out; the blanket shift-mode hold margin down from
50 to 15 ps; and the head strip widened from 16 to 24 um under a 23 um M6
corridor for the top. Detailed routing ended with 0 violations.

2 Results
=========

The verdict is SIGNOFF FAIL with 26 checks passing. The slack check fails
only because its pending row has nothing left to hold. Electrical is open
on three slew pins and record on the figures that moved since part-07.

======================== ============================== ==============================
Item                     part-07                        part-08
======================== ============================== ==============================
setup at SS              -13.1 ps, rst_core_n into two  +11.0 ps
                         head registers
hold at FF               -17.1 ps, shift, scan_in[7]    +2.4 ps
electrical               7 scan_out ports unbuffered    3 pins over the 0.32 ns slew
                                                        limit, worst 0.400 ns at an SI
                                                        pin of a queue data register
placed cells, use        25,979, 56.0%                  21,906, 52.5%
cell area                3,347.2 um2                    3,022.6 um2
IR drop, VDD / VSS       0.34% / 0.30%                  0.32% / 0.35%
clock latency / skew     206 ps / 51 ps                 204 ps / 31 ps
======================== ============================== ==============================

The sign-off lines behind the open items are these.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst g_region[1].u_route_queue.data_q[0][39]$_DFFE_PP_/SI
        0.4001 ns (at most 0.32), scan_lockup_6_clk_core/Q 0.3527 ns (at most 0.32)
   fail pending/*: nothing fails under the pending row sdu_part:slack: remove the row

3 Diagnosis
===========

The flow-only margins closed the three port paths that part-07 missed, and
the smaller shift hold margin removed about 4,000 cells. The three slew
misses are scan-path nets that the flow's repair saw under the limit on
global-route parasitics. A second run (part-09) repaired slew on the global
route with a 30% margin and thinned the partition's M6 straps in the
corridor. Its setup after routing fell to -68 ps in the flow on the register
read path, so it was dropped and neither change was kept. An ECO script on a copy of
the routed database then found the same three pins on extracted wires and
put a BUFx4 after each driver, with every other cell locked. Its
incremental detailed route stopped on a net whose connectivity the edit had
broken (DRT checkConnectivity), twice, so it was not kept either. The slew
misses stay listed, for an ECO stage that routes only the edited nets.
