# Apatite-HiZ, 1 GHz speed grade, release 1.6: the guard band taken into the
# base's spare cells as a metal-only ECO
include = "signoff/apatite_hiz_1ghz.limits.toml"
design = "design.json"

[vars]
base = "build/apatite_hiz_1ghz"
eco = "build/apatite_hiz_1ghz_eco"
kit = "build/kit_update"

# synth: the design's RTL synthesized at the grade's settings, from which the
# patch was found
[files]
synth = "$eco/synth.v"
def = "$eco/final/apatite_hiz.def"
gds = "$eco/final/apatite_hiz.gds"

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

# The change is wired into spare cells of the base: every cell, fill
# included, stays where it is with its size, and so do the edges and the
# clock trees, since the change uses no spare flop.
[frozen]
start = "$base/final/apatite_hiz.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "a change after the base layers are fixed costs metal masks only, so the ECO keeps every cell of the signed-off base in place and the block's edges and clock trees"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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
