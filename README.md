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

![Routed top level, run top-36](doc/images/sdu_top_routed.png)

*The routed top level (run top-36, whose wires top-38 keeps): two columns
of four partitions, the east column mirrored, the merge spine between
them, the select band across the middle, the output stage in the north
band and the register port in the south band, and the link strips at the
west and east edges. The routed partition of run part-30, whose wires
part-31 keeps, is in `doc/images/sdu_part_routed.png`.*

## Status

The design is **not signed off** at either level. Its latest pair, part-31
and top-38, carries the repaired merge age flag and timeout release (RTL of
commit 618fc1e). Both levels were built from synthesis by one `make
signoff` in one build folder, not from a clean checkout; the Vt swap stage
that now repairs hold after the last route, the partition's final stage
and routed views, the top's swap and final stages, both sign-offs (with
`--record`) and every own check were then run by make and by hand on that
folder (record `runs/part_29_31_top_35_38.rst`). Their flow is that of
commit bb5bfd9, which `make` runs at this commit too. A clean clone's
`make signoff` rebuilt the partition with part-31's stage figures,
recorded sign-off figures and own checks (run part-34, record
`runs/part_34_top_41_rebuild.rst`).

The partition routes clean and passes every sign-off check but slack
(SIGNOFF OPEN, 27 checks passed). Hold now meets at every corner in both
modes, +2.2 ps at FF, after the swap stage slowed twelve launching
registers; setup misses by 31.7 ps at SS on its lane feedthroughs and by
7.9 ps on one register read path, on the pending row `sdu_part:slack`. Its
IR drop at SS is 0.395% (VDD) and 0.325% (VSS) against its 0.4% share, and
its own core skew of 48.1 ps meets the 50 ps share.

The top (SIGNOFF OPEN, 26 checks passed, run with `--record`) meets
setup by 104.9 ps at SS and hold by 7.7 ps at FF in both modes, routes
clean and passes LVS, its clock checks and its IR check. Three checks stay
open on their pending rows: electrical, for one pin over the 0.32 ns
transition at SS (the scan chain's exit lockup latch `scan_lockup_3_exit`,
0.324 ns, row `sdu_top:electrical`); drc, a row of the sign-off command
(below); and levels, which follows the partition's open slack. The top's
repair after its route is the Vt swap stage alone. The route ECO
(`flow/lib/eco_route.tcl`), which the top tried in run top-37 and did not
keep, stays a stage of the partition's flow and runs at the top when
`route_eco` is set in `flow/sdu_top/setup.tcl`; no other ECO script or
metal patch of an earlier layout is kept.

IR drop and idle power are judged at SS, 0.63 V, 100 C, where the targets
hold. The IR sum meets at that corner: 0.395% (partition) +
1.149% (top) = 1.543% on VDD and 0.325% + 1.520% = 1.844% on VSS, against
2%, each level within its share. The idle-to-load ratio misses: standard
cells take 13.692 mW in idle and 61.277 mW under sustained load, 22.3%
against 15% (pending row `idle_power_ratio`). Standard-cell leakage at SS
is 5.66 mW in idle, 41% of the idle figure, and 4.0 mW of it is the
partitions' SLVT cells (a Liberty estimate). Without leakage the ratio
would read 14.2%, and 15% needs leakage below about 0.5 mW. With every cell
at RVT the Liberty tables give 0.52 mW, about 15.2%, so no choice of
threshold flavours alone meets the target.

The top's DRC fails only on M4.W.3 markers inside the outlines of the kit's
register-file macros in the partitions. The partition's own DRC on the same
GDS takes those macros as black boxes with their LEF pins and passes, while
the top's run reads them as layout, so that item is a pending row of the
sign-off command (`tool:`), and the partition's DRC stands in for it.

## Targets and measured figures

The table gives each target of the requirements against the latest measured
figure, with the run that produced it. Each run is recorded in `runs/`, with
its inputs and the tool lines behind its figures. Power and IR figures rest
on the SRAMs' typical-only models and are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Core clock, partition | 909 ps at SS and FF, every mode | setup -31.7 ps at SS (68 lane outputs; one register read path at -7.9 ps); hold +2.2 ps at FF, both modes | part-31 |
| Core clock, top | 909 ps at SS and FF, every mode | setup +104.9 ps at SS, hold +7.7 ps at FF, both modes | top-38 |
| Flat timing through the hierarchy | as above | setup -13.58 ps at SS in func (TNS -91.44 ps) on the lane chain through the partitions; hold +2.17 ps at FF | part-31, top-38 |
| Sustained throughput | >= 20 stubs a crossing a partition | 20 stubs a crossing, 0 dropped (bench workload run) | sign-off bench, RTL of 618fc1e |
| Latency, deskew read to queue write | <= 9 core cycles | 7 cycles, measured by `make check-latency` on one tagged stub without contention; a copy with three more stages fails it at 10 | check-latency |
| Partition cells | about 21,000 | 20,810 at synthesis, 24,659 routed | part-31 |
| Top cells | about 16,000 | 10,717 at synthesis, 16,409 routed | top-38 |
| Partition utilization | 50% at RTL freeze | outline 139.752 x 70.2 um sized for 50% of the frozen RTL's netlist, 56% routed (sign-off's cell and macro figure) | part-31 |
| Top channels | <= 12 um | spine 11.976 um, channels 1.08 um (no rows) and 9.72 um (select band) | top-38 |
| SLVT share | <= 28% at each level | 17.9% of 24,659 cells (partition), 8.6% of 16,409 (top) | part-31, top-38 |
| Scan | 8 chains a partition, 8 at the top | every chain flushed: partition 408 to 410 shift cycles, top 3,582 to 3,598 through all eight partitions, 0 wrong bits | part-31, top-38 |
| Coverage and mutants | 90% lines and branches; mutant bars of sign-off | pass at both levels; the surviving mutants are listed with their reasons in `tb/README.rst` | sign-off's function checks, RTL of 618fc1e |
| Known state after reset | no control output unknown | every control output known in the 400 core cycles after reset, both levels | part-31, top-38 |
| Port budgets | link 1.25 ns, route 450 ps, credit 410 ps, fc 500 ps, reg 5 ns | in the SDC; sign-off's sdc, constrained and clocks checks pass at both levels | part-31, top-38 |
| Core skew and insertion | 100 ps and 595 ps through the hierarchy | clk_core insertion 490.8 ps and skew 68.0 ps at SS through the hierarchy; partition own tree 48.1 ps (50 ps share), top partition pins within 8.7 ps | part-31, top-38 |
| Idle power | <= 15% of sustained load, at SS | 22.3% (idle 13.692 mW, load 61.277 mW, standard cells at SS): missed, pending row `idle_power_ratio` | part-31, top-38 |
| Static IR drop | <= 2% per rail at SS (0.4% partition, 1.6% top) | VDD 0.395% + 1.149% = 1.543%, VSS 0.325% + 1.520% = 1.844% | part-31, top-38 |
| Manufacturability rules | trunks on M5-M6 / M6-M7, padding, M7 reserve | trunks: 69 of 131 partition and 64 of 220 top trunk nets leave their layers (missed); padding 0 of 5,872 and 0 of 3,642 cells without it; M7 reserve: 0 shapes in 20 stripes (20.3% of the die width) | part-31, top-38 |

## Open items

* Partition setup on the lane feedthroughs (-31.7 ps at SS) and one
  register read path (-7.9 ps). Five attempts are listed on the pending row
  `sdu_part:slack`. The ECO's full route takes back about 20 ps of what its
  repair gains.
* The top's exit lockup latch of scan chain 3 drives its partition's
  scan input with a 0.324 ns transition at SS, against 0.32 ns. It is an
  SLVT DLLx1 already, and the larger latch has another footprint, which
  the swap stage after the route cannot place (row `sdu_top:electrical`).
  A route ECO that repaired all 36 pins of top-36 was not kept, because
  its full route lost hold at FF (run top-37).
* Flat timing misses setup by 13.58 ps at SS on the lane chain through
  the partitions (row `flat_timing`); it follows the partition's
  feedthrough miss.
* The idle-to-load ratio is 22.3% at SS against 15% (row
  `idle_power_ratio`), set mostly by leakage.
* The clock trunks: 69 of 131 (partition) and 64 of 220 (top) trunk nets leave their layers beyond pin
  access, against the manufacturability rule. Layer assignment lowers a
  whole net where one of its edges finds no free M5 or M6 track, and M6
  has none in a fifth of the partition's GCells (pending row
  `manufacturability_rules`).
* The partition's aspect ratio is 2.0:1, not about 2.2:1, because the
  stack of two 128x64 SRAMs fixes its height and 50% utilization its area.
* Tests: no bench run resets the core right behind a beat (design review
  J5), and the marker crossing check cannot be made to fire from the ports.
  The long stall of the credit run's age sweep did not show the double
  discard episode of the RTL before the repair, so only the sweep's
  boundary trials fail on that RTL. The bench's skew run lags one link by
  37 crossings at 5 stubs in every crossing of every link, above the
  tolerance that specification 6.4 derives for the worst placement of the
  sustained load. With its even placement no stub is lost, and its comment
  still calls 37 the stated tolerance.
* A Vt swap stage that also swaps every failing path and slows cells with
  80 ps of setup slack to cut leakage is kept outside the build and CI as
  `flow/trials/eco_swap_leakage.tcl`. It runs as `flow/lib/eco_swap.tcl`
  at commit d670bf5. On the databases of part-31 and top-36 it gave
  part-33 (sign-off OPEN, setup -31.7 ps at SS on 64 lane outputs only)
  and top-40 (setup +25.1 ps at SS in the flow, idle-to-load ratio
  21.2%), whose top sign-off did not complete (record
  `runs/part_32_33_top_39_40.rst`).
* A clean checkout does not rebuild top-38. Top-36 was routed on
  part-30's views and top-38 is its route with part-31's views, while make
  builds the top on part-31's. The clean clone's top (run top-41) left a
  global route overflow of 403, against 362 on top-36, and was stopped in
  its detailed route, so neither its sign-off, the hand-off nor the clean
  rebuild comparison is done.

## Building and testing

The project needs the installed ASAP7 kit and OpenROAD flow
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with `read_slang`, OpenROAD, Verilator,
KLayout's Python module and the **`signoff`** command, which is the project's
sign-off. Debian's `rumur` is needed for the protocol models.

| Command | What it does |
|---|---|
| `make test` | the CI checks: sign-off's lock, design, bench, coverage and mutant checks on both levels, the partition flow through placement, early sign-off on both levels, the floorplan and scan-target check, the feed-point check, the Vt-mix check, the scan shift and reset checks, the latency check, the route regression, and each own check seen to fail on a bad input (about 20 minutes) |
| `make place-part`, `make place-top` | the flow of each level through placement, a database after each stage under `build/` |
| `make model` | the two rumur models of the crossing-order protocol (outside CI) |
| `make signoff` | both levels to GDS, the sign-off command on each and every own check on the final layouts, with a summary in `build/signoff/summary.txt` (hours, outside CI) |
| `make feed-points` | the supply feed points of both levels' IR checks, from their floorplans (`make check-feed-points` compares the committed files with them, as CI does) |
| `make check-latency` | one tagged stub through the partition from the deskew SRAM read to the route queue write, against 9 core cycles (in CI, with `check-latency-bad`) |
| `make check-route-regression` | the route outputs of every bench run against those of the frozen RTL with the age and timeout repairs applied as a patch, cycle for cycle (in CI, with `check-route-regression-bad`) |
| `make handoff` | after `make signoff`, the hand-off views of both levels in `build/handoff` with their manifest (`make handoff-manifest`, `make handoff-manifest-check`) |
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
