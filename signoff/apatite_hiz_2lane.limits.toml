# Apatite-HiZ two-lane derivative: the specification's limits, on the late kit release
# The entry part's raster slice runs at half the rate (112 Gsamples/s), so two
# merge lanes, the lower end of the specification's range, serve it at the same
# 875 MHz raster clock. Clocks, modes, port names and budgets are the block's.
kind = "block"
kit = "asap7"

# planned size: about 40,000 cells (two lanes of about 15,000, the bound unit,
# the output queue, the input stage and the L2 stages); the ceiling is twice that
cells = 80000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# raster clock, 875 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1428
uncertainty_ns = [0.008, 0.0343]

# fabric clock, 1.05 GHz, asynchronous to clk
[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 0.9523
uncertainty_ns = [0.008, 0.0286]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# L2 return, west edge in and east edge out
[[timing.port]]
name = "l2_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# rasterizer interface, north edge
[[timing.port]]
name = "ras_*"
modes = ["func"]
input_ns = [0.0, 0.515]
output_ns = [0.0, 0.515]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# depth stage interface, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# tester timing in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# every other port in functional mode: clocks, resets and scan
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# sustained raster-order throughput, 64 samples per cycle per lane (112 Gsamples/s)
[[goal]]
figure = "bench_samples_per_cycle"
min = 128

# result within 10 cycles of acceptance without back-pressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 10
