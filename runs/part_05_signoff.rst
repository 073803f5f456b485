.. ===========================================================================
.. part_05_signoff.rst : second routed partition and its sign-off
.. ===========================================================================

#############################################
part-05: second routed partition and sign-off
#############################################

1 What was run
==============

The partition flow again from placement, after part-04's findings: each
SRAM clock pin now gets a buffer of its own beside the nearest leaf buffer,
each clock port a buffer at its pin, and routing repeats the hold repair.
Then ``signoff run signoff/sdu_part.toml`` with the crossing and structure
entries of part-04. Detailed routing took 24.4 minutes and ended with 0
violations, global routing with 0 overflow at 19% usage.

2 Results
=========

The verdict is SIGNOFF FAIL, with 25 checks passing. The failing checks and
the figures that changed are listed below.

======================== ==========================================================
Item                     part-05
======================== ==========================================================
structure, crossings     pass
clocks                   pass: worst clock-pin slew 30.8 ps (75.8 ps in part-04)
slack, setup             -3.4 ps at SS on the output head_data[98], 4 endpoints,
                         -5 ps in all
slack, hold in shift     -0.3 ps (SS), -2.7 ps (TT), -7.0 ps (FF) from scan_in[7]
                         to the first clk_link flop of a chain
electrical               scan_en unbuffered with 3,246 loads; 21 input ports
                         reach logic with no buffer in front (fc_orbit_reset,
                         fc_run, head_pop[0] and others)
ir                       1.26% (VDD), 1.12% (VSS) against 0.4%
record                   no row in runs/signoff.csv
clock_core tree          216.7 ps insertion, 31.7 ps skew at SS (flow figure)
sign-off clock figures   195 ps latency, 22 ps skew, 11.6 ps port skew
cells                    21,690 placed, 1,642 of them hold buffers, 52.1%
======================== ==========================================================

3 Diagnosis
===========

* The flow reads the routed setup slack as +2.9 ps, sign-off as -3.4 ps on
  the head_data outputs. The flow's own extraction and sign-off's differ by
  about 6 ps on these output paths, so the flow needs a margin there.
* The flow repairs hold only under the functional constraints, where the
  scan input path into a link-clock flop counts as a crossing and has no
  hold check. A hold pass under the shift constraints is needed.
* ``scan_en`` and the inputs are held by case analysis or come straight from
  ports, so ``repair_design`` leaves them. The place stage must buffer the
  ports and build a tree for ``scan_en``.
* Of 44 clock trunk nets, 9 still leave M5 and M6 for 1.3 to 13.3 um near
  their pins (103 um in all, against 1,854 um on M5 and M6).
* The IR drop is unchanged from part-04; the grid over the SRAM stacks is
  the cause.
