.. ===========================================================================
.. part_11_signoff.rst : partition signed off after a second route ECO round
.. ===========================================================================

##############################################################
part-11: the gated partition signed off
##############################################################

1 What was run
==============

Run part-11 continues the databases of run part-10 (the clean build of
commit dbd6ce6 through the route stage, and the route ECO of commit dad48ec,
which routed the block again in full). The second route ECO round of commit
d1884fb ran on the result, as two sessions at six threads: hold repair under
the shift constraints, then the functional repair with an incremental global
route and a detailed route of the changed nets only. The final stage and the
routed abstract (one session a corner) followed. The whole sign-off then ran
with ``--record`` (4 jobs) on the tree of commit d1884fb, with the two
partition rows taken out of the pending list.

The earlier stages of a clean build now differ from this run's. The flow's
shift mode leaves ``scan_en`` free (commit e65cfeb) and the clock tree stage
sizes its delay chains (commit 82e4b08), so ``make signoff`` at a
later commit does not rebuild this layout. Its result is the first partition
that signs off with clock gating.

2 Second ECO round
==================

The shift session read hold at FF as +15.2 ps and changed nothing. Its
constraints still held ``scan_en`` at 1, so that OpenSTA passed no edge
through the clock gates and the gated registers went untimed, the fault
that commit e65cfeb removes. The functional session read the full route's
extracted wires.

.. code-block:: text

   eco2 routed SS  setup WNS    -14.0 ps  TNS     -346.1 ps  hold WNS     17.0 ps
   eco2 design SS  setup WNS    -10.8 ps  TNS     -332.0 ps  hold WNS     17.0 ps
   eco2 setup SS  setup WNS      6.4 ps  TNS        0.0 ps  hold WNS     17.0 ps
   eco: 7 cells added, 6 resized, 0 removed
   eco: 36 nets changed, their wires removed
   [INFO DRT-0199]   Number of violations = 575.
   [INFO DRT-0199]   Number of violations = 187.
   [INFO DRT-0199]   Number of violations = 163.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco2 final SS  setup WNS     -6.8 ps  TNS      -95.7 ps  hold WNS     17.3 ps
   eco2 final: 0 max slew, 0 max capacitance violations

The detailed route began with 575 violations around the kept wires and
ended clean after six passes, in about 30 minutes. The flow's last miss
(-6.8 ps) is the core reset into a configuration register against the
flow's own budget, which is 30 ps tighter than sign-off's.

3 Sign-off
==========

The whole sign-off gives SIGNOFF PASS with 28 checks passing (frozen,
antenna, rebuilt, levels, faults and record do not apply).

.. code-block:: text

   setup/func/SS   0.013283 ns, u_part_regs.address_q[10] to cfg_rdata[3]
   hold/func/FF    0.006148 ns, g_region[1].u_route_queue.data_above[167] to data_above[175]/SI
   hold/shift/FF   0.006148 ns, the same path
   slew/func/SS    0 pins over; worst _26222_/A2 0.2868 ns (at most 0.32)
   ir drop/VDD     0.275 %, drop/VSS 0.31971 % (at most 0.4)
   SIGNOFF PASS sdu_part: 28 passed

The table compares part-11 with part-10.

========================== =============================== ===============================
Item                       part-10                         part-11
========================== =============================== ===============================
setup at SS                -12.1 ps (scan_in[4] crossing)  +13.3 ps
hold at FF, both modes     -9.0 ps (shift, synchronizer D) +6.1 ps
slew and capacitance       6 slew pins, 1 capacitance pin  none, worst slew 0.287 ns
timing exceptions          7 (145 endpoints)               8 (201 endpoints)
routed wire length         139,162 um                      138,794 um
cell area                  3,189.4 um2                     3,190.7 um2
power (sign-off, load)     46.19 mW                        46.19 mW
IR drop VDD / VSS          0.275% / 0.320%                 0.275% / 0.320%
sign-off                   FAIL, 25 checks pass            PASS, 28 checks pass
========================== =============================== ===============================

The shift-mode hold misses of part-10 ended on the D pins of the
write-pointer synchronizers' first stages, from ``clk_link`` registers.
With ``scan_en`` at 1 those pins capture nothing, and the paths are the
functional crossings, so sign-off's shift mode now carries no hold check
there (the eighth exception, commit e65cfeb). The SI paths keep theirs.

4 Own checks on the final layout
================================

The checks below ran on the part-11 final netlist and database, outside
``make``.

.. code-block:: text

   PASS scan_flush sdu_part: 8 chains, 0 failures, 21 s
   ok   SLVT share 14.2% of 22929 cells, limit 28%
        133 trunk nets, wire by layer: M2 68.5 um, M3 151.9 um, M4 452.9 um, M5 924.0 um, M6 859.8 um
   FAIL rule a trunk layers   73 violations
   ok   rule b padding        0 violations

The scan chains flush and the SLVT share holds. The trunk rule fails on 73
of 133 clock trunk nets (67 in part-10), whose wires leave M5 and M6 beyond
0.5 um of a pin. Of the trunk wire, 673 um of 2,457 um lies on M2 to M4.

5 Not checked
=============

The final layout of the top has not been rebuilt on this partition, so the
hierarchy checks (flat timing, insertion and skew through the hierarchy, IR
sum) have no part-11 figure of their own.
