# Global placement, timing driven, with a buffer on each switching port

source flow/setup.tcl
load_stage 2_3_scan_swap

buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
global_placement -timing_driven -density 0.62
connect_supplies

save_stage 3_1_global_place
