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

![Routed top level, run top-10](doc/images/sdu_top_routed.png)

*The routed top level (run top-10): two columns of four partitions, the
east column mirrored, the merge spine between them with its wires on M7
over the partitions' inner corridors, the select band across the middle
and the bands for the link buffers, the output stage and the register
port. The placed top (run top-07) is in `doc/images/sdu_top_place.png`,
the routed partition (run part-08) in `doc/images/sdu_part_routed.png`.*

The design is **not signed off**. Both levels are placed at full size and
the partition is routed to GDS with no DRC or LVS error. Its latest whole
sign-off (part-08 layout, repeated on the same layout this session) meets
timing in both modes at every corner (setup +11.0 ps, hold +2.4 ps) and
passes 28 checks. Three scan-path pins over the slew limit keep its
electrical check open. The top is routed to GDS, and its latest whole
sign-off (run top-10) passes 21 checks. Its hold is met, its setup misses by
127.7 ps on the lane chain, and its route leaves 1,716 violations in the
spine, which keep routing, DRC and LVS open. Its IR drop (4.80% and 8.00%
with the partitions' current) and slew checks also fail (see Status).
Through the hierarchy the clock meets its skew and insertion targets.

The RTL now holds the clock gating for idle power. That change was merged
after run top-10, so no layout has been built from the RTL at the head of
the repository yet. RTL freeze is not declared.

## Targets and measured figures

The table gives each target of the requirements against the latest measured
figure, with the run that produced it. Each run is recorded in `runs/`,
with its inputs and the tool lines behind its figures. Figures marked
*estimate* rest on the top's placement parasitics or the SRAMs'
typical-only models.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS and FF, every mode | sign-off: setup +11.0 ps at SS, hold +2.4 ps at FF, both modes | part-08 |
| Core clock, top | 909 ps at SS and FF, every mode | sign-off: setup -127.7 ps at SS in func (151 endpoints, lane chain and scan_in paths), hold +4.2 ps at FF, both modes | top-10 |
| Sustained throughput | >= 20 stubs a crossing a partition | 20.0 stubs a crossing, 0 dropped | part-08 (bench) |
| Latency, deskew read to queue write | <= 9 core cycles | 7 stages, 6 periods (pipeline count, not measured by the bench) | specification 6.2 |
| Partition cells | about 21,000 | 20,487 at synthesis, 21,906 placed and routed (LINKS = 3) | part-08 |
| Top cells | about 16,000 | 12,443 at synthesis, 17,020 routed with the clock tree | top-10 |
| Partition utilization | 50% at RTL freeze | 50.0% at floorplan, 52.5% routed | part-08 |
| Top channels | <= 12 um | spine 11.99 um, channels 1.35 um (no rows) and 9.99 um (select band) | top-10 |
| SLVT share | <= 28% at each level | partition 14.0%, top 17.8% (both routed) | part-08, top-10 |
| Scan | 8 chains a partition, 8 at the top | 8 x 404 to 406 a partition; the final partition netlist of part-07 flushes every chain | part-07 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.5% / 99.6%, branches 99.0% / 99.3% (top / partition); mutants 28 and 27 of 30, 19 (one more proved equivalent) and 20 of 20 in control logic | CI's function checks of the gated RTL (commit efa2e33) |
| Known state after reset | no control output unknown | known in the 400 cycles after reset at both levels (Icarus, synthesized netlists) | checks-01 |
| Port budgets | link 1.25 ns, route 450 ps, credit 410 ps, fc 500 ps, reg 5 ns | in the SDC; the partition's sdc, clocks and constrained checks pass | part-07 |
| Core skew and insertion | 100 ps and 595 ps through the hierarchy | 61.6 ps and 524.3 ps at SS, both levels routed and extracted | part-08, top-10 |
| Idle power | <= 15% of sustained load | 35.4%: idle 25.7 mW, load 72.8 mW, standard cells at TT, final netlists of both levels, before the RTL clock gating; *estimate* 14.8% for the gated RTL (those netlists scaled by simulated clock activity) | part-08, top-08 |
| Static IR drop | <= 2% per rail (0.4% partition, 1.6% top) | sum 5.08% VDD, 8.33% VSS: partition 0.28% / 0.33% fed at the top's M7 via points, top 4.80% / 8.00% with the partitions' 410 mW, worst at the partitions | part-08, top-10 |
| Manufacturability rules | trunks on M5-M6 / M6-M7, padding, M7 reserve | no wide cell unpadded and no wire in the M7 reserve (20 stripes, 20.3%) at either level; clock trunk nets off their layers beyond pin access: 25 of 43 in the partition, 43 at the top | part-08, top-10 |

## Status

Closed:

* RTL of both levels at full size, lint-clean, with SRAM, clock-gate and
  synchronizer wrappers.
* Self-checking testbench of twelve runs against a reference model, with
  the three cases that the protocol models asked for. Sign-off's lock,
  design, bench, coverage and mutant checks pass on both levels.
* Partition routed to GDS: DRC, LVS, router check, equivalence, gate-level
  simulation, crossings, structure, clocks, slack in both modes, power and
  IR drop pass in sign-off (run part-08).
* Own checks: scan shift through every chain, four-state reset, flat timing
  and the clock tree through the hierarchy, idle-to-load power ratio, IR
  sum per rail, the manufacturability rule report, Vt share and floorplan
  targets, each seen to fail on a bad input. `make signoff` builds both
  levels and runs the command and all of them.

Open, with the reason:

* The top's closure (run top-10). Its detailed route leaves 1,716
  violations in the spine, where rows 0 and 1 meet and at the select band,
  which sign-off sees as routing, DRC and LVS faults (105 shorts). Setup
  misses by 127.7 ps on the lane chain from the lane pick copies, and the
  scan_in paths into the top chains' register-clock heads need a func-mode
  setup exception. 381 pins are over the slew limit, most of them loads of
  one tie cell that drives the row-0 chain's constant inputs, which the
  top's placement now repairs (not yet through a route). With the
  partitions' 410 mW drawn through it, the top's grid drops 4.80% and
  8.00% against 1.6%, mostly in the M8 and M9 mesh. Flat timing misses hold
  by 10.9 ps in shift, because clk_core reaches the partitions up to 21 ps
  after clk_link.
* Partition sign-off: three scan-path pins over the 0.32 ns slew limit
  after routing (run part-08). The route ECO stage fixed them on a copy of
  the routed database; it waits for the partition's next build. 25 clock
  trunk nets leave M5-M6 since the grid was made denser.
* Idle power: 35.4% of load against 15% on the final netlists before the
  RTL clock gating, estimated at 14.8% for the gated RTL. It must be
  measured on new final netlists of both levels.
* The partition's aspect ratio is 2.03:1, not about 2.2:1, because the
  stack of two 128x64 SRAMs fixes its height at 67.8 um and 50% utilization
  fixes its area.
* Mutants that survive in the draws of the gated RTL are listed with their
  reasons in the testbench's documentation: the Z_PITCH write in the first
  cycle of a core reset, which the register port repeats after the reset,
  clock gates' test pins inverted, and enable terms stuck at 1, which only
  add clock edges.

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
