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
the signed-off partition (run part-11) in `doc/images/sdu_part_routed.png`.*

The design is **not signed off**. The partition, built from the RTL with
clock gating, signs off. A clean build of the committed flow (commit
6d3f440, `make build-part`) gives SIGNOFF PASS with 29 checks (run
part-12), with setup +7.1 ps at SS and hold +5.0 ps at FF in both modes, no
slew or capacitance pin over its limit, and DRC and LVS clean. Run part-11,
which continued the part-10 layout with the second route ECO round, passed
first (28 checks, its figures recorded in `runs/signoff.csv`). The top with clock gating
is placed, its clock tree built and globally routed (run top-11). Its
detailed route ended with 4,625 violations after its 15 passes, most
of them M3 shorts in the spine, whose horizontal tracks the global route
had already overfilled. The
latest top with a whole sign-off run (run top-10, before the gating) passes
21 checks. Its hold is met, its setup misses by 127.7
ps on the lane chain, and its route leaves 1,716 violations in the spine,
which keep routing, DRC and LVS open. Its IR drop (4.80% and 8.00% with
the partitions' current) and slew checks also fail (see Status). The top's
M8 and M9 mesh has since been made dense for the IR target.

The clock gating brought the idle-to-load power ratio from 35.4% to 17.8%
(development figure, top not routed), still above the 15% target, so RTL
freeze is not declared. Since that figure, the partition's clock tree
builds its latency-balancing delay chains of small links, and the merges'
lane picks and truncated crossings are gated. The delay chains are in the
part-12 layout, and neither change has been through a power run yet. The
partition half of `make signoff` (its build and sign-off) has run from a
clean checkout (run part-12). The top half has not.

## Targets and measured figures

The table gives each target of the requirements against the latest measured
figure, with the run that produced it. Each run is recorded in `runs/`,
with its inputs and the tool lines behind its figures. Figures marked
*estimate* rest on the top's placement parasitics or the SRAMs'
typical-only models.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS and FF, every mode | sign-off: setup +7.1 ps at SS, hold +5.0 ps at FF, both modes, SIGNOFF PASS from a clean build (part-12); +13.3 ps and +6.1 ps in part-11 | part-12, part-11 |
| Core clock, top | 909 ps at SS and FF, every mode | sign-off: setup -127.7 ps at SS in func (151 endpoints, lane chain and scan_in paths), hold +4.2 ps at FF, both modes | top-10 |
| Sustained throughput | >= 20 stubs a crossing a partition | 20.0 stubs a crossing, 0 dropped | part-10 (bench) |
| Latency, deskew read to queue write | <= 9 core cycles | 7 stages, 6 periods (pipeline count, not measured by the bench) | specification 6.2 |
| Partition cells | about 21,000 | 20,648 at synthesis, 22,929 placed and routed (LINKS = 3) | part-11 |
| Top cells | about 16,000 | 14,429 placed, 17,020 routed with the clock tree before the gating | top-11, top-10 |
| Partition utilization | 50% at RTL freeze | 49.9% at floorplan, 54% routed | part-10 |
| Top channels | <= 12 um | spine 11.99 um, channels 1.35 um (no rows) and 9.99 um (select band) | top-11 |
| SLVT share | <= 28% at each level | partition 14.2% routed, top 20.4% placed (17.8% routed before the gating) | part-11, top-11 |
| Scan | 8 chains a partition, 8 at the top | 8 x 404 to 406 a partition, and the final partition netlist flushes every chain; 8 x 327 to 333 of the top's own cells | part-11, top-11 |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | lines 99.5% / 99.6%, branches 99.0% / 99.3% (top / partition); mutants 29 and 28 of 30, 19 and 20 of 20 in control logic | CI's function checks (commit dbd6ce6) |
| Known state after reset | no control output unknown | known in the 400 cycles after reset at both levels (Icarus, synthesized netlists) | checks-01 |
| Port budgets | link 1.25 ns, route 450 ps, credit 410 ps, fc 500 ps, reg 5 ns | in the SDC; the partition's sdc, clocks and constrained checks pass | part-07 |
| Core skew and insertion | 100 ps and 595 ps through the hierarchy | 61.6 ps and 524.3 ps at SS, both levels routed and extracted, before the clock gating; with the gating the partition's tree is 298.8 ps (flow) and the top's clock tree stage reads 481.7 ps, skew 89.0 ps, not yet measured through the hierarchy | part-08, top-10, part-10, top-11 |
| Idle power | <= 15% of sustained load | 17.8% with the RTL clock gating: idle 11.6 mW, load 65.2 mW, standard cells at TT, final partition netlist and the top's clock tree netlist with *estimated* placement parasitics; 35.4% before the gating (part-08, top-08) | part-10, top-11 |
| Static IR drop | <= 2% per rail (0.4% partition, 1.6% top) | sum 5.08% VDD, 8.32% VSS: partition 0.275% / 0.320% fed at the top's M7 via points, top 4.80% / 8.00% on the old M8 and M9 mesh with the partitions' 410 mW; the dense mesh read 1.91% / 1.67% in a trial analysis, not signed off | part-10, top-10, top-11 |
| Manufacturability rules | trunks on M5-M6 / M6-M7, padding, M7 reserve | no wide cell unpadded and no wire in the M7 reserve (20 stripes) at either level; clock trunk nets off their layers beyond pin access: 73 of 133 in the partition, 43 at the top | part-11, top-10 |

## Status

Closed:

* RTL of both levels at full size, lint-clean, with SRAM, clock-gate and
  synchronizer wrappers.
* Self-checking testbench of twelve runs against a reference model, with
  the three cases that the protocol models asked for. Sign-off's lock,
  design, bench, coverage and mutant checks pass on both levels.
* Partition with clock gating signed off from a clean build of the flow
  (run part-12, SIGNOFF PASS, 29 checks; run part-11 before it): timing in both modes at every corner, slew and capacitance,
  DRC, LVS, router check, equivalence, gate-level simulation, crossings,
  structure, clocks, power and IR drop.
* Own checks: scan shift through every chain, four-state reset, flat timing
  and the clock tree through the hierarchy, idle-to-load power ratio, IR
  sum per rail, the manufacturability rule report, Vt share and floorplan
  targets, each seen to fail on a bad input. `make signoff` builds both
  levels and runs the command and all of them. From a clean checkout it
  has run through the partition's route (runs part-10 and top-11).

Open, with the reason:

* The top's closure. The detailed route of the top with clock gating (run
  top-11) ended with 4,625 violations after its 15 passes, mostly M3
  shorts and spacing in the spine, where the global route had put nearly
  all of its horizontal overflow. The spine needs fewer horizontal nets or
  more tracks, a floorplan change. In the last top with a whole sign-off run (run
  top-10) the detailed route leaves 1,716 violations in the spine, where
  rows 0 and 1 meet and at the select band, which sign-off sees as routing,
  DRC and LVS faults (105 shorts), and setup misses by 127.7 ps on the lane
  chain. Since then the scan inputs are referred to the register clock in
  func mode, the top's placement gives each constant input its own tie
  cell, and the M8 and M9 mesh is dense (trial drop 1.91% and 1.67%
  against 4.80% and 8.00%). None of these has been through a routed
  sign-off. Flat timing misses hold by 10.9 ps in shift, because clk_core
  reaches the partitions up to 21 ps after clk_link (top-10).
* The partition's clock trunks: 73 of 133 trunk nets leave M5-M6 beyond
  0.5 um of a pin (run part-11), against the manufacturability rule.
* Idle power: 17.8% of load against 15% with the RTL clock gating
  (development figure). A breakdown of that run by cell put 6.1 mW of the
  idle 11.6 mW in clock tree cells, 1.7 mW of it in the partitions'
  latency-balancing delay chains of BUFx12f, and 1.1 mW in top registers
  clocked at the full rate. The chains are now built of small links and
  the merges' lane picks are gated, which by estimate (cell powers of that
  run) leaves the ratio near 16%. The partitions' ungated register trees
  (1.5 mW) are next.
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
