# Fill, the final checks and the views that sign-off reads

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes 5_2_detail_route
set_propagated_clock [all_clocks]
set final $results/final

# fill
# Every gap of the rows is filled and the taps stay where they are. Each
# threshold has its own implant, so each has its fill cells. The new cells
# join the supplies like all others.
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose

# router's rule check on the filled layout
drt::check_drc -output_file $final/route_drc.rpt

# views
# The DEF is written before extraction, which drops the router's patches.
write_db $results/6_final.odb
write_def $final/$top.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $final/$top.v

# timing on extracted wires
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_scenes final

set figures [open $final/timing.tsv w]
puts $figures "figure\tvalue"
foreach scene {slow fast slow_shift fast_shift} {
  puts $figures [format "setup_wns_%s_ps\t%.1f" $scene [worst_slack -max -scene $scene]]
  puts $figures [format "setup_tns_%s_ps\t%.1f" $scene [total_negative_slack -max -scene $scene]]
  puts $figures [format "hold_wns_%s_ps\t%.1f" $scene [worst_slack -min -scene $scene]]
}
foreach clock {clk fab_clk} {
  set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -scenes slow] 0]
  puts $figures [format "setup_wns_%s_slow_ps\t%.1f" $clock [get_property $path slack]]
}

# cells, area and utilization, fill and taps aside
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER)} [$master getName]]} continue
  incr cells
  set area [expr {$area + $cell_area}]
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $figures "cells\t$cells"
puts $figures [format "cell_area_um2\t%.1f" $area]
puts $figures [format "utilization\t%.4f" [expr {($area + $macro_area) / $core_area}]]
close $figures
