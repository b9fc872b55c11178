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

# scan enable tree
# Case analysis holds scan_en in both modes, so repair leaves its tree alone,
# while sign-off judges the tree's slew as if it switched. A leaf of the tree
# can gather loads from several sparse bands, and its far loads then see a
# slow edge that no drive strength mends. With a target (SCAN_ENABLE_SLEW,
# ps), the half of such a leaf's loads that lies further from its buffer gets
# a buffer of its own at its centre.
if {[info exists ::env(SCAN_ENABLE_SLEW)] && $::env(SCAN_ENABLE_SLEW) ne ""} {
  unset_case_analysis [get_ports scan_en]
  estimate_parasitics -global_routing
  proc load_slews {inst} {
    set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set slews {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      lappend slews [list $load [get_property $load slew_max]]
    }
    return $slews
  }
  proc pin_place {pin} {
    set iterm [[ord::get_db_block] findITerm [get_full_name $pin]]
    lassign [$iterm getAvgXY] ok x y
    list $x $y
  }
  set split 0
  for {set round 0} {$round < 6} {incr round} {
    set changed 0
    foreach inst [get_cells {scan_en_tree_* scan_en_root scan_en_split_*}] {
      set slews [load_slews $inst]
      if {[llength $slews] < 2} continue
      set worst [tcl::mathfunc::max {*}[lmap item $slews { lindex $item 1 }]]
      if {$worst <= $::env(SCAN_ENABLE_SLEW)} continue
      set placed [lmap item $slews { list [lindex $item 0] {*}[pin_place [lindex $item 0]] }]
      set xs [lmap item $placed { lindex $item 1 }]
      set ys [lmap item $placed { lindex $item 2 }]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $placed]
      set half [expr {[llength $sorted] / 2}]
      lassign [[[ord::get_db_block] findInst [get_full_name $inst]] getLocation] driver_x driver_y
      set low [lrange $sorted 0 [expr {$half - 1}]]
      set high [lrange $sorted $half end]
      set driver [expr {$axis == 1 ? $driver_x : $driver_y}]
      set far [expr {abs([lindex $low 0 $axis] - $driver) > abs([lindex $high end $axis] - $driver) ? $low : $high}]
      set sum_x 0
      set sum_y 0
      foreach item $far {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      set count [llength $far]
      set name scan_en_split_$split
      set leaf [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      set held [get_cells -of_objects [get_pins [lmap item $far { lindex $item 0 }]]]
      unset_dont_touch $leaf
      unset_dont_touch $held
      set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [lmap item $far { lindex $item 0 }] \
        -location [list [expr {$sum_x / double($count * $dbu)}] [expr {$sum_y / double($count * $dbu)}]] \
        -buffer_name $name -net_name ${name}_net]
      set_dont_touch $buffer
      set_dont_touch $leaf
      set_dont_touch $held
      set_dont_touch [get_nets ${name}_net]
      incr split
      incr changed
    }
    if {!$changed} break
    estimate_parasitics -global_routing
  }
  set worst 0.0
  foreach inst [get_cells {scan_en_tree_* scan_en_root scan_en_split_*}] {
    foreach item [load_slews $inst] { set worst [expr {max($worst, [lindex $item 1])}] }
  }
  puts [format "scan enable tree: %d leaves split, worst load slew %.1f ps" $split $worst]
  set_case_analysis 0 [get_ports scan_en]
}
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $results/congestion_repaired.rpt

estimate_parasitics -global_routing
report_scenes repaired

save_stage 5_1_global_route
