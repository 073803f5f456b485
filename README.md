# Oskaloosa-SDU

Oskaloosa-SDU is the stub unpacker and deskew core of a track-trigger
back-end ASIC, built on ASAP7 for a 1.1 GHz core clock. It takes 64-word
blocks from 24 detector-module links, extracts the stubs, holds each link's
stubs in a two-clock deskew SRAM with their full crossing number, releases
them in crossing order, converts them to 48-bit sector coordinates and
delivers them to four processing regions through credit-controlled outputs.
It has two levels. The partition `sdu_part` serves three links with seven
SRAMs and is hardened once and placed eight times. The top `sdu_top` holds the
per-region merge, the register port and the clock, reset and fast-control
distribution.

![Routed top level, run top-25](doc/images/sdu_top_routed.png)

*The routed top level of the frozen RTL (run top-25): two columns of four
partitions, the east column mirrored, the merge spine between them, whose
wires fill M7 over the spine and over the partitions' inner corridors, the
select band across the middle, the output stage in the north band and the
register port in the south band, and the link strips at the west and east
edges. The placed top (run top-07) is in `doc/images/sdu_top_place.png`,
the routed partition of the frozen RTL (run part-15) in
`doc/images/sdu_part_routed.png`.*

The design is **not signed off**: its partition is, its top is not. The
RTL is frozen at commit 8b93cc7 (specification, section 9), and the
partition built from it (run part-15) gives SIGNOFF PASS with 29 checks
after one ECO round and a Vt swap stage: setup +4.0 ps at SS and hold
+2.0 ps at FF in both modes, no slew or capacitance pin over its limit,
DRC, LVS, equivalence, gate-level simulation, clocks and IR (0.318%)
clean. Its core skew is 62.3 ps at SS, over the flow's 50 ps budget for
the partition, because the converter's clock gates add a level (design
review, H4). `make build-part` from a clean checkout reproduced part-15
file for file (equal MD5 sums of the final netlist and GDS), and
`make signoff-part` on that build gave SIGNOFF PASS with 28 checks (run
part-16; the lock check had no locked limits beside the clone).

The top of the frozen RTL (run top-25, on part-15's views) went to GDS
with its detailed route cut to three passes, and through a whole
sign-off in both modes: SIGNOFF FAIL with 20 checks passed. The levels
check passes on part-16's sign-off, ir fails only because its pending row
had outlived the miss, and record fails because this run's figures, from
a checkout with a cut route, were not recorded. Placement regions now keep the output stage in the north band and the
register port in the south band, which took the global route overflow
from 4,942 to 3,994 and the router's violations after three passes from
10,221 to 8,428 (6,766 of them in the spine). Setup misses by 100.0 ps at
SS on 14 lane chain endpoints and hold by 11.4 ps at FF on 11 scan
inputs, 263 pins are over the slew limit, 65 clock pins see up to 135 ps
of slew at TT, and LVS finds 254 shorts. The top's static drop now meets
its 1.6% (VDD 1.20%, VSS 1.48%), with the mesh laid out from the spine's
centre. Two faults found in this run are fixed in the flow and not yet
built: a scan chain ended on a synchronizer's first stage, which failed
the crossings check, and the mesh's outermost straps lay 0.54 um from the
die edge, where 735 of the router's violations sat beside the link pins.
About 830 nets cross each row of partitions in the spine against about
600 vertical tracks (design review, H5), so the top's route needs fewer
nets a row or more tracks before it can close.

On the final netlists of top-25 and of part-15 with their extracted
parasitics, the idle-to-load power ratio is 14.2% (idle 9.460 mW, load
66.441 mW, target 15%). Through the hierarchy the core clock reaches its
sinks between 488.6 and 597.5 ps at SS, 2.5 ps over the 595 ps target,
with 108.9 ps of skew against 100 ps, because the top's own registers
gained 37 ps of skew on the route's detours in the spine. `make signoff`
has not yet run through the top in one build: the partition's half is
part-16, and the top's stages up to the clock tree ran in the same build
folder at commit b05f9c0, before the last floorplan change.

## Targets and measured figures

The table gives each target of the requirements against the latest measured
figure, with the run that produced it. Each run is recorded in `runs/`,
with its inputs and the tool lines behind its figures. Figures marked
*estimate* rest on the top's placement parasitics or the SRAMs'
typical-only models.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS and FF, every mode | SIGNOFF PASS on the frozen RTL: setup +4.0 ps at SS, hold +2.0 ps at FF, both modes (part-15); from a clean build on the RTL before the last gating +7.1 ps and +5.0 ps (part-12) | part-15, part-12 |
| Core clock, top | 909 ps at SS and FF, every mode | sign-off of the frozen RTL: setup -100.0 ps at SS in func (14 endpoints, lane chain paths from the pick registers), hold -11.4 ps at FF in both modes (11 endpoints, scan inputs), on a route cut to three passes; +41.0 ps and -1.4 ps after the route stage's repair on global-route wires | top-25 |
| Sustained throughput | >= 20 stubs a crossing a partition | 20.0 stubs a crossing, 0 dropped | part-10 (bench) |
| Latency, deskew read to queue write | <= 9 core cycles | 7 stages, 6 periods (pipeline count, not measured by the bench) | specification 6.2 |
| Partition cells | about 21,000 | 20,607 at synthesis, 23,649 placed and routed (LINKS = 3) | part-15 |
| Top cells | about 16,000 | 14,775 routed with the clock tree and its hold buffers (2,469 inserted at the tree stage); 18,837 in top-18 | top-25 |
| Partition utilization | 50% at RTL freeze | outline 139.752 x 69.93 um sized for 50% from the frozen RTL's netlist, 54.5% routed (cells and macros over the core, sign-off's figure) | part-15 |
| Top channels | <= 12 um | spine 11.99 um, channels 1.35 um (no rows) and 9.99 um (select band) | top-25 |
| SLVT share | <= 28% at each level | partition 13.1% routed (part-15), top 19.2% routed (top-25) | part-15, top-25 |
| Scan | 8 chains a partition, 8 at the top | 8 x 404 to 406 a partition, and the final partition netlist flushes every chain; 8 x 329 to 332 of the top's own cells with 56 lockup latches, and the final top netlist flushes its 8 chains through all eight partitions (3,564 to 3,579 shift cycles) | part-15, top-25 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.54% / 99.62%, branches 98.80% / 98.93% (top / partition); mutants 29 and 28 of 30, 19 and 20 of 20 in control logic | sign-off's function checks on the RTL of commit 7a32be2 |
| Known state after reset | no control output unknown | known in the 400 cycles after reset at both levels (Icarus, synthesized netlists of the frozen RTL) | part-15, top-18 |
| Port budgets | link 1.25 ns, route 450 ps, credit 410 ps, fc 500 ps, reg 5 ns | in the SDC; the partition's sdc, clocks and constrained checks pass | part-07 |
| Core skew and insertion | 100 ps and 595 ps through the hierarchy | 108.9 ps and 597.5 ps at SS on the final netlists, both missed: partition sinks 488.6 to 565.4 ps, the top's registers 493.7 to 597.5 ps (100.4 ps and 585.7 ps in top-18) | part-15, top-25 |
| Idle power | <= 15% of sustained load | 14.2%: idle 9.460 mW, load 66.441 mW, standard cells at TT, final netlists of both levels with extracted parasitics (14.2% on top-18, 17.0% on part-12 and top-11) | part-15, top-25 |
| Static IR drop | <= 2% per rail (0.4% partition, 1.6% top) | VDD 0.318% + 1.197% = 1.516%, VSS 0.281% + 1.481% = 1.761%, both met (the top's VDD read 2.277% in top-18, before the mesh was laid out from the spine's centre) | part-16, top-25 |
| Manufacturability rules | trunks on M5-M6 / M6-M7, padding, M7 reserve | no wide cell unpadded and no wire in the M7 reserve (20 stripes) at either level; clock trunk nets off their layers beyond pin access: 55 in the partition, 74 at the top | part-15, top-25 |

## Status

Closed:

* RTL of both levels at full size, lint-clean, with SRAM, clock-gate and
  synchronizer wrappers. RTL freeze at commit 8b93cc7 (specification,
  section 9).
* Self-checking testbench of twelve runs against a reference model, with
  the three cases that the protocol models asked for. Sign-off's lock,
  design, bench, coverage and mutant checks pass on both levels.
* Partition of the frozen RTL signed off (run part-15, SIGNOFF PASS, 29
  checks), and rebuilt file for file by `make` from a clean checkout and
  signed off again (run part-16, SIGNOFF PASS, 28 checks).
* Both levels of the frozen RTL through GDS and a whole sign-off in both
  modes (runs part-15 and top-25), and every own check run on their final
  netlists and layouts: scan shift through every chain, four-state reset,
  flat timing and the clock tree through the hierarchy, idle-to-load
  power ratio (14.2%, met), IR sum per rail, the manufacturability rule
  report and Vt share, each seen to fail on a bad input. The floorplan
  check (utilization, channels, macro and scan targets) runs in CI on the
  placed databases.
* Route ECO on the partition as one round with its own shift-mode hold
  session, and a Vt swap stage that mends what the full route leaves
  without moving a cell.

Open, with the reason:

* The top's closure (run top-25, see above). The spine carries about 830
  nets a row against about 600 vertical tracks, so its route cannot end
  clean, and most of the router's violations lie there, as do the worst
  slew pins. Of the nets that the RTL could shed, the register bus is the
  largest share (about 130 to 160 a row, run top-21); more tracks would
  need a wider corridor in the partition. Both are for the next builds.
* The two faults of top-25 fixed in the flow and not yet built through
  sign-off: the scan chain end on a synchronizer's first stage (crossings)
  and the mesh's edge straps beside the link pins. One routing pass on the
  new floorplan left no violation beside the link pins, but its global
  route overflowed 4,715 against 3,994, not yet traced (run top-26).
* The partition's core skew (62.3 ps) is over the flow's 50 ps budget,
  and through the hierarchy the core clock misses both targets (597.5 ps
  and 108.9 ps in top-25).
* The clock trunks: 55 trunk nets in the partition and 74 at the top leave
  their layers beyond pin access, against the manufacturability rule.
* `make signoff` through both levels in one build. Its partition half ran
  (part-16). The scan stitch change of commit e675018 makes the
  next run place the partition again, which gives the same placed
  database (checked at the placement stage).
* The partition's aspect ratio is 2.03:1, not about 2.2:1, because the
  stack of two 128x64 SRAMs fixes its height at 67.8 um and 50% utilization
  fixes its area.
* Mutants that survive in the draws of the gated RTL are listed with their
  reasons in the testbench's documentation: the Z_PITCH write in the first
  cycle of a core reset, which the register port repeats after the reset,
  clock gates' test pins inverted, and enable terms stuck at 1, which only
  add clock edges. A test of the last two would have to look inside the
  design, which sign-off's bench rules do not allow.

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD flow
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module and the **`signoff`** command, which is the project's
sign-off. Debian's `rumur` is needed for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow through placement, early sign-off on both levels, the floorplan and scan-target check, the feed-point check, the Vt-mix check, the scan shift and reset checks, and each own check seen to fail on a bad input (about 10 minutes) |
| `make place-part`, `make place-top` | the flow of each level through placement, a database after each stage under `build/` |
| `make model` | the two rumur models of the crossing-order protocol (outside CI) |
| `make signoff` | both levels to GDS, the sign-off command on each and every own check on the final layouts, with a summary in `build/signoff/summary.txt` (hours, outside CI) |
| `make feed-points` | the supply feed points of both levels' IR checks, from their floorplans (`make check-feed-points` compares the committed files with them, as CI does) |
| `make docs` | the documents as HTML |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files. The flow runs the partition on 6 threads and the top on 8,
the counts of the recorded runs, because the routers' results depend on
them. `FLOW_THREADS` overrides both.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `models/` | simulation models of the kit's register files |
| `tb/`, `model/` | testbench and reference model |
| `model/protocol/` | rumur models of the protocol |
| `constraints/` | SDC of each level, functional and shift modes |
| `flow/` | Tcl flow library and the per-block setup, floorplan, clock and ECO files |
| `scripts/` | scan insertion, floorplan and Vt checks, CI |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, interface datasheet, integration notes, design review |
| `runs/` | run table and records |
