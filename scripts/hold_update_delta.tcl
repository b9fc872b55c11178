# Hold slack of a routed database with the installed and with the updated extraction rules

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes $::env(DELTA_STAGE)
set_propagated_clock [all_clocks]

# endpoint -> worst hold slack in the fast scenes, for one set of rules
proc hold_by_endpoint {rules} {
  set_extraction_rules_file $rules
  extract_parasitics -for_timing -ext_model_file $rules
  set found {}
  foreach scene {fast fast_shift} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 60 -unique_paths_to_endpoint] {
      set end [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      if {![dict exists $found $end] || $slack < [dict get $found $end]} { dict set found $end $slack }
    }
  }
  return $found
}

set installed [hold_by_endpoint $platform/rcx_patterns.rules]
set updated [hold_by_endpoint $::env(DELTA_RULES)]

set worst_loss 0.0
set losses {}
dict for {end slack} $installed {
  if {![dict exists $updated $end]} continue
  set loss [expr {$slack - [dict get $updated $end]}]
  lappend losses $loss
  set worst_loss [expr {max($worst_loss, $loss)}]
}
set losses [lsort -real $losses]
set count [llength $losses]
puts [format "hold delta: %d endpoints under 60 ps, worst hold %.1f -> %.1f ps, largest loss %.1f ps, 99th percentile loss %.1f ps" \
  $count [tcl::mathfunc::min {*}[dict values $installed]] [tcl::mathfunc::min {*}[dict values $updated]] \
  $worst_loss [lindex $losses [expr {int(0.99 * ($count - 1))}]]]
