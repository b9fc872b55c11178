# Hold buffers of a routed database by the scene that binds their endpoint and by endpoint kind

source flow/setup.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_scenes $::env(HOLD_STAGE)
set_propagated_clock [all_clocks]
# extracted wires on a routed database, global routes before
if {[string match 5_1* $::env(HOLD_STAGE)]} {
  estimate_parasitics -global_routing
} else {
  set_extraction_rules_file $rcx_rules
  extract_parasitics -for_timing -ext_model_file $rcx_rules
}

set block [ord::get_db_block]
set hold_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set hold_cells [$inst getName] 1 }
}

# endpoint kind of a path end
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_property [get_property $pin instance] ref_name]
  set name [get_property [get_property $pin liberty_port] name]
  if {$cell eq "fakeram_256x128"} { return bank }
  if {$name eq "SI"} { return SI }
  if {$name eq "D"} { return D }
  return $name
}

# Each endpoint within reach of hold repair is taken once, in the scene
# where its hold slack is least; its hold buffers count there.
set scenes {slow fast slow_shift fast_shift}
set worst {}
foreach scene $scenes {
  foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 200000 \
      -endpoint_path_count 1 -slack_max 400 -unique_paths_to_endpoint] {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[dict exists $worst $end] && $slack >= [lindex [dict get $worst $end] 1]} continue
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_full_name [get_property $pin instance]]
      if {[dict exists $hold_cells $cell]} { lappend cells $cell }
    }
    dict set worst $end [list $scene $slack [endpoint_kind [get_property $path endpoint]] $cells]
  }
}

set counted {}
set table {}
set detail [open $::env(HOLD_REPORT).endpoints w]
puts $detail "endpoint\tscene\tkind\tslack_ps\tbuffers"
dict for {end record} $worst {
  lassign $record scene slack kind cells
  set buffers 0
  foreach cell $cells {
    if {[dict exists $counted $cell]} continue
    dict set counted $cell 1
    incr buffers
  }
  if {$buffers == 0} continue
  puts $detail [format "%s\t%s\t%s\t%.1f\t%d" $end $scene $kind $slack $buffers]
  dict incr table "$scene\t$kind" $buffers
  dict incr table "$scene\t$kind endpoints" 1
}

set report [open $::env(HOLD_REPORT) w]
puts $report "scene\tkind\tbuffers\tendpoints"
foreach key [lsort [dict keys $table]] {
  if {[string match "* endpoints" $key]} continue
  lassign [split $key \t] scene kind
  puts $report "$scene\t$kind\t[dict get $table $key]\t[dict get $table "$key endpoints"]"
}
puts $report "all\tcounted\t[dict size $counted]\t-"
puts $report "all\tin database\t[dict size $hold_cells]\t-"
close $report
close $detail
