# Apatite-HiZ scan shift mode, two-lane derivative (ps, fF)
#
# The block's shift mode with the functional mode's slew limit on the clock
# network.

# clocks
# The tester drives one 100 MHz scan clock into both clock ports.
create_clock -name scan_clk -period 10000.0 [get_ports {clk fab_clk}]
set_clock_uncertainty -setup 300.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 8.0 [get_clocks scan_clk]
set_max_transition -clock_path 60.0 [get_clocks scan_clk]

# Shift mode holds scan_en high, which selects the scan inputs of every flop
# and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

# tester timing on every port
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$tester -max 3000.0 $inputs
set_input_delay {*}$tester -min 0.0 $inputs
set_output_delay {*}$tester -max 3000.0 $outputs
set_output_delay {*}$tester -min 0.0 $outputs
