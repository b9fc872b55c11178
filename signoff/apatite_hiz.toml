include = "signoff/apatite_hiz.limits.toml"
design = "design.json"

[files]
synth = "build/apatite_hiz/synth.v"
def = "build/apatite_hiz/final/apatite_hiz.def"
gds = "build/apatite_hiz/final/apatite_hiz.gds"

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
