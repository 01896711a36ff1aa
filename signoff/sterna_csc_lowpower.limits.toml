# STERNA-CSC color-flow scan converter, low-power revision of the compact
# derivative: the compact derivative's limits at 133 MHz on the same outline,
# with the same function, latency, pins, pin order and edges, and full-load
# power at least 10% below that of the compact derivative.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 31,000 placed cells
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 133 MHz in functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5

# APB clock, 50 MHz, asynchronous to the core clock
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0

# core clock uncertainty in every mode: hold, setup
[[timing.clock]]
name = "clk"
uncertainty_ns = [0.05, 0.225]

# patch stream from the adjacent frame-memory DMA
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# pixel requests from the display compositor
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

# results to the display compositor
[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 3.4]

# APB register port
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# one pixel per cycle, sustained over the workload
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# result latency at most 30 cycles
[[goal]]
figure = "bench_max_latency_cycles"
max = 30

# result latency constant over every run
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

# the compact outline: at most 1,680,000 um2 of die, 17.9% below the
# 2,046,807 um2 of the 133 MHz grade (65% starting utilization at aspect 1.5)
[[goal]]
figure = "die_area_um2"
max = 1680000

# full-load power on the workload at 7.5 ns: at most 41.75 mW, 10% below the
# 46.39 mW of the compact derivative of release 1.6
[[goal]]
figure = "power_mw"
max = 41.75
