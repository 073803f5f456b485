.. ===========================================================================
.. part_06_signoff.rst : partition grid, corridor and third sign-off
.. ===========================================================================

############################################################
part-06: partition grid, top corridor and the third sign-off
############################################################

1 What was run
==============

The partition from synthesis to GDS with the fixes that part-05 called for,
then ``signoff run signoff/sdu_part.toml --record`` on 4 jobs. The flow ran
five times in this round. The first four were stopped at the stage whose
result is described in section 3, and each fix went into the next run. The
figures below are those of the last run, on 8 threads, whose detailed
routing ended with 0 violations.

2 Results
=========

The verdict is SIGNOFF FAIL with 25 checks passing. ``ir`` fails only
because the pending row for it no longer has anything to hold, and
``record`` because this run wrote the first row of ``runs/signoff.csv``.
``slack`` and ``electrical`` stay open. The main figures are listed below.

======================== ============================== ==============================
Item                     part-05                        part-06
======================== ============================== ==============================
IR drop, VDD / VSS       1.26% / 1.12%, fed over all M6 0.34% / 0.30%, fed at the
                                                        top's 325 M7 via points a rail
setup at SS              -3.4 ps (4 head_data outputs)  -85.2 ps, rst_link_n into a
                                                        link reset synchronizer (7
                                                        endpoints); -2.7 ps on
                                                        head_next_eoc[2]
hold, shift mode at FF   -7.0 ps (scan_in[7])           -38.8 ps (scan_in[7] to a
                                                        clk_link SI pin)
electrical               scan_en unbuffered, 21 inputs  2 slew pins (419 and 373 ps),
                         without a buffer               7 scan_out ports without a
                                                        buffer
clock latency / skew     195 ps / 22 ps                 220 ps / 42 ps
placed cells, use        21,690, 52.1%                  21,916, 52.8%
DRC, LVS, router         0, clean, 0                    0, clean, 0
SLVT share               11.6%                          14.3%
trunk nets off M5-M6     9 of 44                        21 of 44 (own rule report)
======================== ============================== ==============================

3 Cause and fix of each step
============================

* IR. The old M5 straps were 5.4 um apart, so one or two straps of a rail
  crossed each 8.4 um SRAM, and pdngen placed no via where a strap only
  grazed an SRAM pin (88 PDN-0110 warnings). A trial analysis of the placed
  tree, with sign-off's instance power and sources at the top's via points,
  read 2.1% on the old grid. Eight strap variants were tried in the same
  way. M5 straps of 0.216 um at 1.35 um with M6 straps at 2.7 um read 0.36%
  and were taken, with the M6 width set to 0.544 um because 0.576 um is not
  in the kit's M6 width table.
* Top corridor. The first 20 um corridor reached 2.9 um over the east queue
  SRAMs, where M6 is the only horizontal layer, and global routing
  overflowed there (250 on M6, GRT-0116). It is now 15 um, and the
  floorplan script stops if the corridor would reach that stack.
* Scan enable. Left free in the flow so that repair builds its tree, it
  was first timed at the core period and the tree's repair reached a TNS of
  -75,570 ps. It is now bounded by the shift mode's 5 ns in the flow only.
* Skew. A register that the tree builder left on a trunk net was clocked
  30 ps early (skew 66 ps). The flow now moves such pins to the nearest
  leaf net, and the skew at the tree stage was 37 ps.
* Root gate enable. With M6 blocked over the control band, the repairs
  after global routing found no room (GRT-0232) and the enable of the
  pipeline gate from ``rst_core_n`` was 15 ps short. The control band is
  now open to the partition, the partition is routed again in full after
  each repair, and the gates open for a reset from a register of their own
  (RTL change).

4 Open
======

The dense grid costs routing. Setup at global routing fell to -79.7 ps
(TNS -23,740 ps), mostly the register writes into the converter's
constants, and 21 clock trunk nets now leave M5-M6, 411 um of trunk on
M4. The crossing bound from ``rst_link_n`` (500 ps outside, 909 ps in
all) is missed by 85 ps. Straps this dense are needed only over the
SRAMs. The shift-mode hold from ``scan_in[7]`` grew after routing although
the tree's hold pass left 10 ps. The scan_out ports need buffers of their
own. None of this was run again in this round.
