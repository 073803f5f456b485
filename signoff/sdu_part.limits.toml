# sdu_part: the specification's limits for the partition
kind = "block"
kit  = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.4

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

# IR drop and power at the slow corner, where the targets hold
[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.6
macro_mw.fakeregfile_64x64  = 1.0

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
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.3]

[[goal]]
figure = "bench_stubs_per_crossing"
min    = 20

[[goal]]
figure = "bench_dropped_stubs"
max    = 0

# Outline at 50% utilization of the frozen RTL, lane chain included
[[goal]]
figure = "die_area_um2"
max    = 9950
