# Apatite-HiZ, 1 GHz speed grade, base of release 1.6: release 1.5's RTL laid
# out anew at 1 GHz on the late kit release with spare cells, inside release
# 1.2's outline and pins
include = "signoff/apatite_hiz_1ghz.limits.toml"
# release 1.5's RTL, testbench and bench cases, read from history
design = "build/release_1_5/design.json"

[vars]
grade = "build/apatite_hiz_1ghz"
kit = "build/kit_update"
# the functional ECO's final layout, release 1.4's, whose edges the grade keeps
released = "build/apatite_hiz/final/apatite_hiz.def"

[files]
synth = "$grade/synth.v"
def = "$grade/final/apatite_hiz.def"
gds = "$grade/final/apatite_hiz.gds"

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

# The grade is placed and routed from the start, but drops into the top's
# existing floorplan: ports, pins, L2 pin order and outline stay those of
# release 1.4's layout (release 1.2's edges).
[frozen]
start = "$released"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade drops into the top's floorplan of release 1.2, so it keeps that release's outline, pins and L2 pin order"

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
model = ["build/release_1_5/tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/apatite_hiz_1ghz_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apatite_hiz_1ghz_shift.sdc"]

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
workload = "test=workload +period_ns=1.0"
