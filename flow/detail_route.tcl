# Detailed route, its rule check and the timing on its wires

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes 5_1_global_route
set_propagated_clock [all_clocks]

detailed_route -output_drc $results/5_2_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes detail_route

save_stage 5_2_detail_route
