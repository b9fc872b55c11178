# Worst setup paths at SS in functional mode, grouped by class
#
# Reads a stage's database with the flow's libraries (the kit release's where
# FLOW_KIT is set) and times it with propagated clocks: with sign-off's SPEF
# where CLASS_SPEF names one, else with the wires of the global routes
# (CLASS_WIRES = global_routing) or of placement. Writes the worst
# CLASS_PATHS paths, one a line, and a table per class: paths among them,
# worst slack, count below 0, and the worst path's ends.

source flow/setup.tcl
set ::clock_tree_built 1
load_stage $::env(CLASS_STAGE)
set_propagated_clock [all_clocks]

set spef [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]
set wires [expr {[info exists ::env(CLASS_WIRES)] ? $::env(CLASS_WIRES) : "placement"}]
if {$spef ne ""} {
  read_spef $spef
  set source "sign-off's parasitics $spef"
} elseif {$wires eq "global_routing"} {
  global_route -congestion_report_file $results/path_classes_congestion.rpt
  estimate_parasitics -global_routing
  set source "wires of the global routes"
} else {
  estimate_parasitics -placement
  set source "wires estimated from placement"
}

# A path's class comes from its ends, in this order.
proc path_class {from to} {
  if {[regexp {/(ENA|SE)$} $to] && [regexp {u_icg} $to]} { return clock_gate_enable }
  if {[string match scan_en* $from]} { return scan_enable }
  if {[regexp {^(rst_n|fab_rst_n)$} $from] || [regexp {_reset\.} $from]} { return reset }
  if {[regexp {^(ras_|res_|l2_)} $from] || [regexp {^(ras_|res_|l2_)} $to]} { return port }
  if {[string match *u_l2_pipe* $from] || [string match *u_l2_pipe* $to]} { return l2_stage }
  if {[string match *u_ram/* $from]} { return bank_read }
  if {[string match *u_ram/* $to]} { return bank_write }
  if {[regexp {u_merge\.w_(record|from)} $to]} { return merge_loop }
  if {[string match *u_merge* $to]} { return merge_other }
  if {[string match *u_bound* $from] || [string match *u_bound* $to]} { return bound_unit }
  if {[string match *u_write_buffer* $to]} { return write_buffer }
  if {[string match *u_output* $to]} { return output }
  if {[string match *u_input* $to]} { return input }
  return lane_other
}

# One path per endpoint: the worst CLASS_PATHS of them in the list and the
# first table, and every endpoint of the raster clock and the fabric clock in
# the second, so that a class with no path among the worst still gets a row.
set count $::env(CLASS_PATHS)
set paths [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} { error "[llength $paths] setup paths found, fewer than $count" }
set rows {}
foreach path $paths {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  lappend rows [list [get_property $path slack] [path_class $from $to] $from $to]
}
set rows [lsort -real -index 0 $rows]
set list [open $::env(CLASS_OUT).paths.tsv w]
puts $list "slack_ps\tclass\tstart\tend"
foreach row [lrange $rows 0 [expr {$count - 1}]] {
  puts $list [format "%.1f\t%s\t%s\t%s" {*}$row]
}
close $list

proc table {channel title rows} {
  array set total {}
  array set failing {}
  array set worst {}
  foreach row $rows {
    lassign $row slack class from to
    incr total($class)
    if {![info exists failing($class)]} { set failing($class) 0 }
    if {$slack < 0} { incr failing($class) }
    if {![info exists worst($class)]} { set worst($class) [list $slack "$from -> $to"] }
  }
  puts $channel "# $title"
  puts $channel "class\tpaths\tworst_ps\tbelow_0\tworst_path"
  foreach class [lsort [array names total]] {
    puts $channel [format "%s\t%d\t%.1f\t%d\t%s" $class $total($class) [lindex $worst($class) 0] $failing($class) [lindex $worst($class) 1]]
  }
}
set channel [open $::env(CLASS_OUT) w]
puts $channel "# setup at SS in functional mode, one path per endpoint; $source"
table $channel "the worst $count endpoints" [lrange $rows 0 [expr {$count - 1}]]
table $channel "all [llength $rows] endpoints" $rows
close $channel
puts "path classes: [llength $rows] endpoints, $source"
