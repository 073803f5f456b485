# ============================================================================
# sdu_top.toml : sign-off configuration of the top level
# ============================================================================
include = ["signoff/sdu_top.limits.toml", "signoff/sdu_top.bumps.toml"]
design  = "designs/sdu_top.json"
patience = 6

[files]
synth = "build/sdu_top/1_synth.v"
odb   = "build/sdu_top/6_final.odb"
gds   = "build/sdu_top/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdu_top.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sdu_top.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------------
# Drivers, loads, scan and the shift-mode port budgets
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name     = "link_*"
modes    = ["shift"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "route_*"
modes     = ["shift"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "credit_*"
modes    = ["shift"]
input_ns = [0.0, 0.41]

[[timing.port]]
name     = "fc_*"
modes    = ["shift"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "reg_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# ---------------------------------------------------------------------------
# Macros and the hardened partition
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "sdu_part"
lef  = "build/sdu_part/abstract_routed/sdu_part.lef"
gds  = "build/sdu_part/6_final.gds"
lib  = { slow = "build/sdu_part/abstract_routed/sdu_part_SS.lib", fast = "build/sdu_part/abstract_routed/sdu_part_FF.lib", typical = "build/sdu_part/abstract_routed/sdu_part_TT.lib" }

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, "u_part_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chain segments are stitched into the placed netlist, and each partition's scan inputs are rewired to the lockup latch at the end of the segment before it. With scan_en at 0 those inputs reach only SI pins inside the partition, whose own comparison holds them, so they are held at 0 here"

# ---------------------------------------------------------------------------
# Power: the steady window of the sustained workload
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.request_q", "u_reg_port.answer_q"]
reason = "the register bridge passes its request and answer as levels through two-stage sdu_sync chains, request into clk_core and answer into clk_reg"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_link_n", "rst_reg_n"]
to     = ["u_reset_core.u_sync.stage_q", "u_reset_link.u_sync.stage_q", "u_reset_reg.u_sync.stage_q"]
reason = "each reset pin is asynchronous and enters only the first stage of the two-stage synchronizer of its own clock"

[[crossing]]
scheme = "reset"
from   = ["core_reset_n", "reg_reset_n"]
to     = ["u_reg_port.u_core_ready_sync.stage_q", "u_reg_port.u_reg_ready_sync.stage_q"]
reason = "the synchronized core and register resets reach the other side of the register bridge only through its sdu_sync chains"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.hold_addr_q", "u_reg_port.block", "u_reg_port.hold_wdata_q", "u_reg_port.hold_write_q"]
reason = "address, block select, write flag and write data are held on the clk_reg side from one cycle before the request rises until the core has answered, and the core side takes them only on start, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.answer_data_q"]
to     = ["reg_rdata"]
reason = "the read data is held on the clk_core side while the answer level is up, and the clk_reg side loads reg_rdata only when it sees the synchronized answer"

[[crossing]]
scheme = "other"
from   = ["link_reset_n"]
to     = ["u_part_*.rst_link_n"]
reason = "the synchronized link reset enters each hardened partition, whose views time it against both clocks because the partition takes it into the core clock only through the reset synchronizers of its deskew FIFOs, checked in the partition's own sign-off"

[[crossing]]
scheme = "static"
from   = ["u_part_*.cfg_rdata[28]", "u_part_*.cfg_rdata[29]", "u_part_*.cfg_rdata[30]", "u_part_*.cfg_rdata[31]"]
reason = "no partition register has bits 31 to 28, so the partition ties them to 0 and its abstract gives them no clock"

[[crossing]]
scheme = "other"
from   = ["scan_lockup_*"]
to     = ["u_part_*.scan_in"]
reason = "a clk_core lockup latch hands each scan chain on to a partition, whose scan_in reaches only the SI pins of its clk_link flip-flops, so nothing crosses while scan_en is 0"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock tree, into u_part_0 and between partitions"
