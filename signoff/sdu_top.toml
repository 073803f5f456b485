# ============================================================================
# sdu_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/sdu_top.limits.toml"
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
lef  = "build/sdu_part/abstract/sdu_part.lef"
gds  = "build/sdu_part/6_final.gds"
lib  = { slow = "build/sdu_part/abstract/sdu_part_SS.lib", fast = "build/sdu_part/abstract/sdu_part_FF.lib", typical = "build/sdu_part/abstract/sdu_part_TT.lib" }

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
