# Apatite-HiZ 1 GHz speed grade: the specification's limits, on the late kit release
# The raster-side port budgets keep their share of the raster period (45.1% in
# from the rasterizer, 40.3% out to the depth stage), since those neighbours run
# on the same faster clock. The fabric clock and the L2 budgets are unchanged.
kind = "block"
kit = "asap7"

# planned size: about 50,000 cells at first, about 72,000 after the first
# synthesis; the ceiling stays at 100,000
cells = 100000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

# raster clock, 1 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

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
input_ns = [0.0, 0.451]
output_ns = [0.0, 0.451]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# depth stage interface, south edge
[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.0, 0.403]
output_ns = [0.0, 0.403]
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

# sustained raster-order throughput, 64 samples per cycle per lane (256 Gsamples/s)
[[goal]]
figure = "bench_samples_per_cycle"
min = 256

# result within 10 cycles of acceptance without back-pressure
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# the released outline (release 1.2's die), so the grade drops into the same top floorplan
[[goal]]
figure = "die_area_um2"
max = 54900
