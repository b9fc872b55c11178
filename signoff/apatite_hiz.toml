# Apatite-HiZ: the functional ECO of release 1.3's routed database
include = "signoff/apatite_hiz.limits.toml"

# This database carries release 1.5's function: its RTL, bench, cases and
# model are read from history by make history.
design = "$history/design.json"

[vars]
history = "build/release_1_5"

# synth: the design's RTL synthesized; the ECO's patch was found by simulating
# it against the base's netlist
[files]
synth = "build/apatite_hiz/synth.v"
def = "build/apatite_hiz/final/apatite_hiz.def"
gds = "build/apatite_hiz/final/apatite_hiz.gds"

# The ECO adds registers, one selecting gate per changed register input, and
# the buffers that repair then needs; it removes nothing, and the old logic
# stays in place behind the selecting gates. Ports, pins and outline stay
# those of release 1.3, and so does every clock tree cell; the new registers
# hang on existing gate and leaf nets.
[frozen]
start = "build/apatite_hiz_base/final/apatite_hiz.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_input.d_write_off$_DFF_P_", "g_lane*.u_lane.r_write_off$_DFF_P_", "g_lane*.u_lane.s_write_off$_DFF_P_", "g_lane*.u_lane.m_write_off$_DFF_P_"]
reason = "depth writes off is taken into release 1.3's routed layout as a functional ECO, which keeps the block's edges and clock trees; the thirteen new registers are new sinks of existing gates and leaves"

# The patch has 599 cells: 568 gates that select the change into the changed
# registers, 13 registers and 18 others. Repair then buffers the four select
# nets (142 loads each) and the new paths; 1,140 cells were added in all on
# the first trial, and the bound leaves a third more.
[[goal]]
figure = "cells_added"
max = 1500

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
