# sdu_top: the specification's limits for the top level
kind = "block"
kit  = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# IR drop and power at the slow corner, where the targets hold
[power]
corner = "SS"

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.008, 0.0273]

[[timing.clock]]
name           = "clk_link"
modes          = ["func"]
period_ns      = 3.125
uncertainty_ns = [0.008, 0.094]

[[timing.clock]]
name           = "clk_reg"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name     = "link_*"
modes    = ["func"]
input_ns = [0.0, 1.25]

[[timing.port]]
name      = "route_*"
modes     = ["func"]
output_ns = [0.0, 0.45]

[[timing.port]]
name     = "credit_*"
modes    = ["func"]
input_ns = [0.0, 0.41]

[[timing.port]]
name     = "fc_*"
modes    = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[goal]]
figure = "bench_stubs_per_crossing"
min    = 20

[[goal]]
figure = "bench_dropped_stubs"
max    = 0

# Die from the partition outline at 50% utilization, 12 um spine and bands
[[goal]]
figure = "die_area_um2"
max    = 99000
