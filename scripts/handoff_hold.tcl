# Hold buffers of a hand-off by endpoint, in one mode and corner

set corner $::env(HOLD_CORNER)
set lib_dir $::env(HOLD_LIB_DIR)

# libraries of the corner
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# netlist, its SPEF and the hand-off SDC of the mode and corner
read_verilog $::env(HOLD_HANDOFF)/apatite_hiz.v
link_design apatite_hiz
read_spef $::env(HOLD_HANDOFF)/apatite_hiz_${corner}.spef
# A layout without a hand-off takes the committed SDC, whose port budgets
# count from a reference register that this session picks.
if {[info exists ::env(HOLD_SDC)] && $::env(HOLD_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(HOLD_SDC)
  set_propagated_clock [all_clocks]
} else {
  read_sdc $::env(HOLD_HANDOFF)/apatite_hiz_$::env(HOLD_MODE)_${corner}.sdc
}
set_operating_conditions -analysis_type on_chip_variation
puts [format "worst setup %.1f ps, worst hold %.1f ps" [worst_slack -max] [worst_slack -min]]

proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} { return port }
  set cell [get_property [get_property $pin instance] ref_name]
  set name [get_property [get_property $pin liberty_port] name]
  if {$cell eq "fakeram_256x128"} { return bank }
  return $name
}

# clock arrival at the register or bank that owns a data pin
proc clock_arrival {pin edge} {
  if {[get_property $pin is_port]} { return "" }
  foreach clock_pin [get_pins -quiet -of_objects [get_property $pin instance] -filter "is_clock"] {
    set arrival [get_property $clock_pin arrival_${edge}_rise]
    if {[string is double -strict $arrival]} { return $arrival }
  }
  return ""
}

# One row for every endpoint within reach of hold repair: its worst hold
# path, where that path starts, the launching and capturing clock arrivals
# and the hold buffers on it.
set rows [open $::env(HOLD_REPORT) w]
puts $rows "endpoint\tkind\tstart\tslack_ps\tlaunch_ps\tcapture_ps\tbuffers"
foreach path [find_timing_paths -path_delay min -group_path_count 200000 -endpoint_path_count 1 -slack_max 400 \
    -unique_paths_to_endpoint] {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_property $pin instance]]
    if {[regexp {^hold[0-9]+$} $cell] && $cell ni $cells} { lappend cells $cell }
  }
  set launch [clock_arrival $start min]
  set capture [clock_arrival $end max]
  puts $rows [format "%s\t%s\t%s\t%.1f\t%s\t%s\t%s" [get_full_name $end] [endpoint_kind $end] \
    [expr {[get_property $start is_port] ? "port" : "register"}] [get_property $path slack] \
    [expr {$launch eq "" ? "-" : [format %.1f $launch]}] [expr {$capture eq "" ? "-" : [format %.1f $capture]}] \
    [join $cells ,]]
}
close $rows

# the setup path to one endpoint, clock expanded
if {[info exists ::env(HOLD_SETUP_TO)] && $::env(HOLD_SETUP_TO) ne ""} {
  report_checks -path_delay max -to [get_pins $::env(HOLD_SETUP_TO)] -format full_clock_expanded -digits 1
}
