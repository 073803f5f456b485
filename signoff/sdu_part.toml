# ============================================================================
# sdu_part.toml : sign-off configuration of the hardened partition
# ============================================================================
include = "signoff/sdu_part.limits.toml"
design  = "designs/sdu_part.json"
patience = 4

[files]
synth = "build/sdu_part/1_synth.v"
odb   = "build/sdu_part/6_final.odb"
gds   = "build/sdu_part/6_final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sdu_part.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc  = ["constraints/sdu_part.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# ---------------------------------------------------------------------------
# Boundary budgets, derived in the specification from the top's paths
# ---------------------------------------------------------------------------
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 3.0

[[timing.port]]
name     = "link_*"
input_ns = [0.0, 1.5]

[[timing.port]]
name     = "rst_link_n"
input_ns = [0.0, 0.5]

[[timing.port]]
name     = "head_pop*"
input_ns = [0.0, 0.25]

[[timing.port]]
name      = "head_*"
output_ns = [0.0, 0.759]

[[timing.port]]
name      = "cfg_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

[[timing.port]]
name     = "fc_*"
input_ns = [0.0, 0.4]

[[timing.port]]
name     = "rst_core_n"
input_ns = [0.0, 0.4]

[[timing.port]]
name      = "scan_*"
input_ns  = [0.0, 0.4]
output_ns = [0.0, 0.5]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# ---------------------------------------------------------------------------
# Scan, inserted after synthesis
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched into the placed netlist; the RTL ties scan_out low"

# ---------------------------------------------------------------------------
# Power: the steady window of the sustained workload
# ---------------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "load_from_ns"
to_ns    = "load_to_ns"
