# Detailed placement after the scan stitch, with electrical and setup repair

source flow/setup.tcl
if {$::env(SPARE_CLUSTERS) ne ""} {
  load_stage 3_2_spares
} else {
  load_stage 3_2_scan_stitch
}

estimate_parasitics -placement
repair_design
connect_supplies
detailed_placement

# The slack before setup repair tells how far the RTL itself is from the clock.
estimate_parasitics -placement
set figures [open $results/timing_unrepaired.tsv w]
puts $figures "figure\tvalue"
foreach clock {clk fab_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  puts $figures [format "setup_wns_%s_ps\t%.1f" $clock [get_property $path slack]]
}
close $figures

repair_timing -setup
connect_supplies
detailed_placement
check_placement -verbose

save_stage 3_3_place
