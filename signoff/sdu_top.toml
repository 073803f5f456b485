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
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own chain segments are stitched into the placed netlist"

# ---------------------------------------------------------------------------
# Power: the steady window of the sustained workload
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
