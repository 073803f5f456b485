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

![Placed top level, run top-03](doc/images/sdu_top_place.png)

*The placed top level (run top-03): two columns of four partitions, the east
column mirrored, the merge spine between them and the bands for the link
buffers, the output stage and the register port. The routed partition (run
part-04) is in `doc/images/sdu_part_routed.png`.*

The design is **not signed off**. Both levels are placed at full size within
the placement timing target. The partition is routed to GDS with no DRC or
LVS error, and its latest whole sign-off fails on IR drop, 3.4 ps of setup
on four outputs, shift-mode hold on one scan input and the unbuffered scan
enable and input ports (run part-05). The top's clock tree is built, but
its global routing overflows over the partitions and in the spine (run
top-04), so the top has no GDS yet (see Status).

## Targets and measured figures

The table gives each target of the requirements against the latest measured
figure, with the run that produced it. Each run is recorded in `runs/`,
with its inputs and the tool lines behind its figures.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS and FF, every mode | placed: WNS -0.1 ps (ideal clocks); routed, sign-off: setup -3.4 ps at SS on 4 head_data outputs, hold -7.0 ps at FF in shift on one scan input (+4.5 ps and -6.8 ps in part-04) | part-03, part-05 |
| Core clock, top | 909 ps at SS, WNS >= -45 ps when placed | WNS +0.9 ps, TNS 0 (placed, ideal clocks); select and pop paths across the boundary +118.6 and +208.3 ps | top-03 |
| Sustained throughput | >= 20 stubs a crossing a partition | 20.0 stubs a crossing, 0 dropped | bench-02 (workload) |
| Latency, deskew read to queue write | <= 9 core cycles | 7 stages, 6 periods (pipeline count, not measured by the bench) | specification 6.2 |
| Partition cells | about 21,000 | 20,584 at synthesis (LINKS = 3) | part-03, size-01 |
| Top cells | about 16,000 | 11,783 at synthesis, 14,521 placed | top-03 |
| Partition utilization | 50% at RTL freeze | 50.0% at floorplan, 50.2% placed | part-03 |
| Top channels | <= 12 um | spine 11.99 um, channels 1.35 um | top-03 |
| SLVT share | <= 28% at each level | partition 11.6%, top 8.4% (placed) | part-03, top-03 |
| Scan | 8 chains a partition, 8 at the top | 8 x 404 to 406 a partition, 8 x 253 to 256 at the top | part-03, top-03 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.3% / 99.6%, branches 98.5% / 98.9% (top / partition); mutants 28 and 29 of 30, 19 of 20 in control logic | mut-01 |
| Scan shift | every chain flushes | 8 chains a partition and 8 through the top shift with the right length and inversion (placed netlists) | checks-01 |
| Known state after reset | no control output unknown | known in the 400 cycles after reset at both levels (Icarus, synthesized netlists) | checks-01 |
| Port budgets | link 1.25 ns, route 450 ps, credit 410 ps, fc 500 ps, reg 5 ns | in the SDC; early sign-off's sdc check passes on both levels | CI (early) |
| Core skew and insertion | 100 ps and 595 ps through the hierarchy | 62.2 ps and 396.9 ps at SS after the top's tree (placement parasitics); partition alone 37 ps and 194 ps (sign-off) | top-04, part-04 |
| Idle power | <= 15% of sustained load | not measured | -- |
| Static IR drop | <= 2% per rail (0.4% partition, 1.6% top) | partition 1.26% VDD, 1.12% VSS, fed at its M6 pins: over its share | part-04, part-05 |
| Manufacturability rules | trunks on M5-M6 / M6-M7, padding, M7 reserve | padding set at every legalization (0 of 5,134 wide cells unpadded at the top); M7 reserve of 10 stripes, 20.0%, as blockages; routed partition: 9 of 44 clock trunk nets leave M5-M6 for 1.3 to 13.3 um near their pins; top not routed | part-03, top-03, part-05 |

## Status

Closed:

* RTL of both levels at full size, lint-clean, with SRAM, clock-gate and
  synchronizer wrappers.
* Self-checking testbench of twelve runs against a reference model. Sign-off's
  lock, design, bench, coverage and mutant checks pass on both levels.
* Partition and top placed on designed floorplans with scan chains, at SS
  with derates and uncertainty. The partition routed to GDS, clean in the
  router's check, DRC and LVS.
* Early sign-off (constraints, exceptions, taps) passes on both levels.
* Two rumur models of the crossing-order protocol (message level and the
  aligner-to-queue pipeline) pass with every cover point reached; their six
  findings are decided in the documents.

Open, with the reason:

* Partition sign-off (run part-05): IR drop 1.26% against its 0.4% share,
  setup -3.4 ps on four head_data outputs, hold in shift mode (-7.0 ps at
  FF, one scan input), the scan enable's missing buffer tree and 21
  unbuffered input ports, and the first row of runs/signoff.csv. Nine clock
  trunk nets leave M5-M6 for 1 to 13 um near their pins.
* The top's routing: the partition abstract blocks M1-M6 over its whole
  outline and the 12 um spine cannot carry the vertical wires alone (run
  top-04). GDS and sign-off of the top follow it.
* Idle power ratio, IR drop, skew and insertion through the hierarchy, flat
  timing and the manufacturability rule report need routed layouts.
* The partition's aspect ratio is 2.03:1, not about 2.2:1, because the
  stack of two 128x64 SRAMs fixes its height at 67.8 um and 50% utilization
  fixes its area.
* Five mutants survive; the testbench's documentation gives the reason for
  each (run mut-01). Three testbench cases that the protocol models asked
  for are not in the bench yet (protocol models, section 6).

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD flow
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module and the **`signoff`** command, which is the project's
sign-off. Debian's `rumur` is needed for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow through placement, early sign-off on both levels, the floorplan and scan-target check, the Vt-mix check, the scan shift and reset checks, and each own check seen to fail on a bad input (about 10 minutes) |
| `make place-part`, `make place-top` | the flow of each level through placement, a database after each stage under `build/` |
| `make model` | the two rumur models of the crossing-order protocol (outside CI) |
| `make signoff` | the whole sign-off of both levels (hours, outside CI) |
| `make docs` | the documents as HTML |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files.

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
