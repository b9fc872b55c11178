# Global route of the signal and clock nets on M2 to M7, with timing repair

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes 4_cts
set_propagated_clock [all_clocks]

# Capacity kept back for the detailed router: the platform's share on the
# pin layers, less above, where the rows beside the bank row overflowed.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_report_file $results/congestion.rpt -verbose

estimate_parasitics -global_routing
report_scenes global_route

# repair on the routes, and the moved cells routed again
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes repaired

save_stage 5_1_global_route
