# Apatite-HiZ after the late kit release: the ECO layout against the release's views
include = "signoff/apatite_hiz.limits.toml"

# This database carries release 1.5's function: its RTL, bench, cases and
# model are read from history by make history.
design = "$history/design.json"

# start: the functional ECO's build; eco: the kit ECO's build; kit: the release's views
[vars]
history = "build/release_1_5"
start = "build/apatite_hiz"
eco = "build/apatite_hiz_eco"
kit = "build/kit_update"

# The kit update changes no function, so the functional ECO's synthesis netlist stands.
[files]
synth = "$start/synth.v"
def = "$eco/final/apatite_hiz.def"
gds = "$eco/final/apatite_hiz.gds"

# the release's Liberty and extraction rules at every corner
[[corner]]
name = "SS"
lib = ["$kit/lib/asap7sc7p5t_*VT_SS_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["$kit/lib/asap7sc7p5t_*VT_TT_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["$kit/lib/asap7sc7p5t_*VT_FF_nldm_*.lib*"]
rcx = "$kit/rcx_patterns.rules"

# The ECO swaps, resizes and adds cells and reroutes their nets. The function,
# the block's edges and the clock trees stay those of the signed-off layout.
[frozen]
start = "$start/final/apatite_hiz.def"
keep = ["logic", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the late kit release is met by an ECO on the signed-off layout, which must keep its function, edges and clock trees"

# The change is kept small: at most about 5% of the frozen layout's placed cells are added.
[[goal]]
figure = "cells_added"
max = 4000

# scan pins carry no data in functional mode
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.1]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.1]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the one scan chain passes from fab_clk to clk flops"

[[macro]]
name = "fakeram_256x128"
model = ["$history/tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/apatite_hiz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apatite_hiz_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after the first global placement"

# both resets enter two-flop synchronizers in their own domain
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "fab_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized in its own clock domain"

[power]
workload = "test=workload"
