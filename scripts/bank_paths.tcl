# Clock lead and worst paths of each bank, at the slow and the fast corner

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes $::env(BANK_STAGE)
set_propagated_clock [all_clocks]
set_extraction_rules_file $rcx_rules
extract_parasitics -for_timing -ext_model_file $rcx_rules

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} { return nan }
  get_property [lindex $paths 0] slack
}

set report [open $::env(BANK_REPORT) w]
puts $report "bank\tlead_slow_ps\tlead_fast_ps\tsetup_in_slow_ps\tsetup_out_slow_ps\thold_in_fast_ps\thold_out_fast_ps"
set means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
foreach bank [lsort [lmap cell [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {get_full_name $cell}]] {
  set clock_pin [get_pins $bank/clk]
  set inputs [get_pins -of_objects [get_cells $bank] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact [lmap pin $inputs {get_full_name $pin}] $bank/clk]
  set leads {}
  foreach scene {slow fast} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $bank/clk]
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    lappend leads [expr {($early + $late) / 2.0 - [dict get $means $scene]}]
  }
  puts $report [format "%s\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f" $bank {*}$leads \
    [worst -path_delay max -scenes slow -to [get_pins $inputs]] \
    [worst -path_delay max -scenes slow -from $clock_pin] \
    [worst -path_delay min -scenes fast -to [get_pins $inputs]] \
    [worst -path_delay min -scenes fast -from $clock_pin]]
}
close $report
