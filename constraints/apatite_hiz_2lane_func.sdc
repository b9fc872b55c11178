# Apatite-HiZ functional mode, two-lane derivative (ps, fF)
#
# The block's 875 MHz functional mode with a slew limit on both clock
# networks.

# clocks
create_clock -name clk -period 1142.8 [get_ports clk]
create_clock -name fab_clk -period 952.3 [get_ports fab_clk]

set_clock_uncertainty -setup 34.3 [get_clocks clk]
set_clock_uncertainty -setup 28.6 [get_clocks fab_clk]
set_clock_uncertainty -hold 8.0 [get_clocks {clk fab_clk}]
set_max_transition -clock_path 60.0 [get_clocks {clk fab_clk}]

# Scan is off in functional mode, which holds every scan mux and clock gate
# test enable on its functional input.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The banks have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set raster [at_mean_arrival clk]
set fabric [at_mean_arrival fab_clk]

# rasterizer, north edge
set ras_in [get_ports ras_* -filter "direction == input"]
set ras_out [get_ports ras_* -filter "direction == output"]
set_input_delay {*}$raster -max 515.0 $ras_in
set_input_delay {*}$raster -min 0.0 $ras_in
set_output_delay {*}$raster -max 515.0 $ras_out
set_output_delay {*}$raster -min 0.0 $ras_out

# depth stage, south edge
set res_in [get_ports res_* -filter "direction == input"]
set res_out [get_ports res_* -filter "direction == output"]
set_input_delay {*}$raster -max 460.0 $res_in
set_input_delay {*}$raster -min 0.0 $res_in
set_output_delay {*}$raster -max 460.0 $res_out
set_output_delay {*}$raster -min 0.0 $res_out

# L2 return, west in and east out
set l2_in [get_ports l2_in_*]
set l2_out [get_ports l2_out_*]
set_input_delay {*}$fabric -max 475.0 $l2_in
set_input_delay {*}$fabric -min 0.0 $l2_in
set_output_delay {*}$fabric -max 475.0 $l2_out
set_output_delay {*}$fabric -min 0.0 $l2_out

# resets
# Each reset is asynchronous to its clock and meets only the first stage of its
# synchronizer. We bound the wire to a third of the period so that the reset
# reaches the synchronizer in the cycle it is sampled, and leave hold unchecked
# because the synchronizer resolves an early or late edge either way.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_max_delay 380.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock fab_clk 0.0 [get_ports fab_rst_n]
set_max_delay 317.0 -ignore_clock_latency -from [get_ports fab_rst_n]
set_false_path -hold -from [get_ports fab_rst_n]

# scan ports
# With scan_en low the scan pins carry no data. A chain may start or end in
# either domain and anywhere on the die, so the pins are timed against both
# clocks with a small outside delay, which keeps each pin wire within a cycle.
set_input_delay {*}$raster -max 100.0 [get_ports scan_in*]
set_input_delay {*}$raster -min 0.0 [get_ports scan_in*]
set_input_delay {*}$fabric -max 100.0 -add_delay [get_ports scan_in*]
set_input_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_in*]
set_output_delay {*}$raster -max 100.0 [get_ports scan_out*]
set_output_delay {*}$raster -min 0.0 [get_ports scan_out*]
set_output_delay {*}$fabric -max 100.0 -add_delay [get_ports scan_out*]
set_output_delay {*}$fabric -min 0.0 -add_delay [get_ports scan_out*]

# clock crossings
# No data passes between the raster and fabric domains. What crosses is scan
# only: the chain that passes through the lockup latch, and the scan pins,
# which are timed on both clocks. We bound these paths to the capturing
# period and leave their hold to shift mode.
set_max_delay 1142.8 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
set_max_delay 952.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
