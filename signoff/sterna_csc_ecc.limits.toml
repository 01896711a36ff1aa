# STERNA-CSC color-flow scan converter, SECDED derivative: limits from the
# statement of work at 133 MHz, with eight 256x64 macros whose words carry a
# single-error-correcting, double-error-detecting code. Same function,
# latency, pins, pin order and edges as the 133 MHz grade. The outline is
# the one that 53% starting utilization at aspect 1.5 gives for the netlist
# of the derivative's RTL freeze.
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 33,000 placed cells (31,000 and about 2,000
# for the encoders, decoders and registers of the code)
cells = 66000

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

# outline frozen at the derivative's RTL freeze: 338 rows of 3,996 sites,
# core 1,918.08 x 1,277.64 um, die 1,938.24 x 1,300.32 um (2,520,332.24 um2)
[[goal]]
figure = "die_area_um2"
max = 2520333
