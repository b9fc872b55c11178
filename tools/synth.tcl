# Apatite-HiZ synthesis (gatesyn), slow corner with three thresholds
# Settings come from the make rules through the environment.

set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The first threshold gives the flops and the clock buffers. A kit release
# (SYNTH_KIT) brings its own Liberty and a list of banned cells.
set lib_dir $platform/lib/NLDM
set banned {}
if {[info exists ::env(SYNTH_KIT)] && $::env(SYNTH_KIT) ne ""} {
  set lib_dir $::env(SYNTH_KIT)/lib
  set channel [open $::env(SYNTH_KIT)/replacements.tsv]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { lappend banned [lindex $line 0] }
  }
  close $channel
  if {$banned eq {}} { error "no banned cells in $::env(SYNTH_KIT)/replacements.tsv" }
}
set thresholds {LVT RVT SLVT}
set libraries {}
foreach vt $thresholds {
  lappend libraries \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $libraries
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram_256x128.lef]

# Flops are DFFHQN of the first threshold only, so that the scan swap has a
# twin (SDFH) for every register. Latches and scan flops come from the flow,
# never from synthesis.
set_dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL
}
if {$banned ne {}} { set_dont_use $banned }

# sources, with the macros of the design file (HIZ_LANES=2 for the two-lane
# derivative)
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top $top {*}$defines {*}$::env(SYNTH_FILES)

# Modules are grouped for the unit counts only, and logic is optimised over
# their borders.
set_keep_hierarchy -all -across

# Registers pair by name with the RTL for the equivalence and structure checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Kit clock gates that the RTL places stay, even where an enable looks constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*"]

synthesize -stages $out/stages
write_netlist -flat -paths $out/synth.v

# reports
report_results > $out/results.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cell_usage.txt

# Units are the top's instances and generate blocks, and the detail goes down
# to each kept module.
set total_count 0
set total_area 0.0
set slvt 0
foreach cell [get_cells *] {
  set path [split [string map {/ .} [get_full_name $cell]] .]
  set area [get_property $cell area]
  set unit top
  set module top
  if {[llength $path] > 1} {
    set unit [lindex $path 0]
    set module [join [lrange $path 0 end-1] .]
  }
  foreach {table name} [list units $unit modules $module] {
    if {![info exists ${table}($name)]} { set ${table}($name) {0 0.0} }
    lassign [set ${table}($name)] count sum
    set ${table}($name) [list [incr count] [expr {$sum + $area}]]
  }
  incr total_count
  set total_area [expr {$total_area + $area}]
  if {[string match *_ASAP7_75t_SL [get_property $cell ref_name]]} { incr slvt }
}

proc write_table {file table} {
  upvar #0 $table rows
  set channel [open $file w]
  puts $channel "unit\tcells\tarea_um2"
  foreach name [lsort -dictionary [array names rows]] {
    lassign $rows($name) count sum
    puts $channel [format "%s\t%d\t%.2f" $name $count $sum]
  }
  close $channel
}
write_table $out/units.tsv units
write_table $out/modules.tsv modules

set channel [open $out/summary.tsv w]
puts $channel "figure\tvalue"
puts $channel "cells\t$total_count"
puts $channel [format "area_um2\t%.2f" $total_area]
puts $channel "slvt_cells\t$slvt"
puts $channel [format "slvt_share\t%.4f" [expr {double($slvt) / $total_count}]]
close $channel
