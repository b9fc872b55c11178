# Placed timing at the slow corner: worst slack per clock and the worst paths

source flow/setup.tcl
load_stage 3_3_place
estimate_parasitics -placement

set figures [open $results/timing.tsv w]
puts $figures "figure\tvalue"
foreach clock {clk fab_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
  puts $figures "setup_wns_${clock}_ps\t$slack"
}
puts $figures [format "setup_tns_ps\t%.1f" [total_negative_slack -max]]
puts $figures [format "hold_wns_ps\t%.1f" [worst_slack -min]]

# cells and threshold mix, taps aside
set cells 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
puts $figures "cells\t$cells"
puts $figures [format "cell_area_um2\t%.1f" $area]
puts $figures [format "slvt_share\t%.4f" [expr {double($slvt) / $cells}]]
close $figures

foreach clock {clk fab_clk} {
  report_checks -path_group $clock -path_delay max -group_path_count 10 -format end > $results/timing_${clock}_ends.txt
  report_checks -path_group $clock -path_delay max -group_path_count 5 -fields {fanout capacitance slew} -digits 1 > $results/timing_${clock}_paths.txt
}
report_checks -path_delay min -group_path_count 10 -format end > $results/timing_hold_ends.txt
