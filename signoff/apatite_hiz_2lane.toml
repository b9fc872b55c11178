# Apatite-HiZ two-lane derivative: the design's RTL with two merge lanes, laid
# out at 875 MHz on the late kit release in an outline of its own
include = "signoff/apatite_hiz_2lane.limits.toml"
design = "design_2lane.json"

[vars]
build = "build/apatite_hiz_2lane"
kit = "build/kit_update"

[files]
synth = "$build/synth.v"
def = "$build/final/apatite_hiz.def"
gds = "$build/final/apatite_hiz.gds"

# the late release's Liberty and extraction rules at every corner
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
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/apatite_hiz_2lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apatite_hiz_2lane_shift.sdc"]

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
