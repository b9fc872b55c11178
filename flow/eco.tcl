# ECO for the late kit release on the signed-off routed database

set platform $::env(PLATFORM_DIR)
set kit $::env(KIT_UPDATE_DIR)
set start $::env(ECO_START_DIR)
set results $::env(RESULTS_DIR)
set final $results/final
set top apatite_hiz
file mkdir $final

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# the release's Liberty at both corners; the banks keep their one view
foreach corner {SS FF} {
  foreach vt {LVT RVT SLVT} {
    read_liberty $kit/lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach group [list INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 \
                     AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120] {
      read_liberty $kit/lib/asap7sc7p5t_$group.lib.gz
    }
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# design, modes and scenes
read_db $start/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
set slow [list fakeram_256x128 {*}[lmap library [get_libs *_SS_*] {get_name $library}]]
set fast [list fakeram_256x128 {*}[lmap library [get_libs *_FF_*] {get_name $library}]]
define_scene slow -mode func -liberty $slow
define_scene fast -mode func -liberty $fast
define_scene slow_shift -mode shift -liberty $slow
define_scene fast_shift -mode shift -liberty $fast
set_scene slow
set_propagated_clock [all_clocks]

source $kit/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# replacements
set replacement [dict create]
set map [open $kit/replacements.tsv]
foreach line [split [string trim [read $map]] \n] {
  lassign [split $line \t] banned allowed
  dict set replacement $banned $allowed
}
close $map

# cells barred from repair
# The flow's own list is read from its setup script, so that the two stay equal.
set setup [open flow/setup.tcl]
if {![regexp {\nset dont_use \{([^\}]*)\}} [read $setup] -> flow_dont_use]} {
  error "flow/setup.tcl holds no dont_use list"
}
close $setup
set_dont_use [concat $flow_dont_use [dict keys $replacement]]
report_dont_use

# Times every scene on freshly extracted wires, as sign-off does, and keeps
# the worst slacks for the summary.
proc time_extracted {stage} {
  extract_parasitics -ext_model_file $::kit/rcx_patterns.rules
  write_spef $::results/eco_$stage.spef
  read_spef $::results/eco_$stage.spef
  foreach scene {slow fast slow_shift fast_shift} {
    set setup [worst_slack -max -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s %s: setup %.1f tns %.1f hold %.1f" $stage $scene $setup $tns $hold]
    lappend ::figures [format "setup_wns_%s_%s_ps\t%.1f" $scene $stage $setup] \
      [format "setup_tns_%s_%s_ps\t%.1f" $scene $stage $tns] [format "hold_wns_%s_%s_ps\t%.1f" $scene $stage $hold]
  }
}
set figures {}

# master, place and nets of every cell
proc cell_states {} {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
  }
  return $states
}

proc changed_cells {states} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $states $name]} {
      lappend changed $inst
      continue
    }
    lassign [dict get $states $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      lappend changed $inst
    }
  }
  return $changed
}

# Legalizes the changed cells alone: every other placed cell is LOCKED
# around detailed_placement and PLACED again after it.
proc legalize_changed {states} {
  set changed [dict create]
  foreach inst [changed_cells $states] {
    dict set changed [$inst getName] 1
  }
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  puts "legalized [dict size $changed] changed cells, [llength $locked] held"
}

# Ends an incremental round. A net that gained, lost or moved a pin loses its
# wires and is routed afresh; the other nets keep theirs.
set rerouted [dict create]
proc route_changed {states} {
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set nets [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      expr {$net eq "NULL" ? "-" : [$net getName]}
    }]
    if {[dict exists $states $name] && [dict get $states $name] eq [list [[$inst getMaster] getName] [$inst getLocation] $nets]} {
      continue
    }
    foreach net [concat $nets [expr {[dict exists $states $name] ? [lindex [dict get $states $name] 2] : {}}]] {
      dict set touched $net 1
    }
  }
  set block [ord::get_db_block]
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set ::rerouted $name 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "routing again [dict size $touched] nets"
  global_route -end_incremental -congestion_report_file $::results/congestion_eco.rpt
  detailed_route -output_drc $::results/eco_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

# timing of the signed-off layout with the release's cells and wires
time_extracted before

# Fill comes out first and goes back last.
remove_fillers
set start_cells [cell_states]

# banned cells swapped in place
# Each goes to the weakest allowed cell of its flavour with the same pins and
# function and more drive, as the release's generator chose.
global_route -start_incremental
set swapped [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $replacement $master]} continue
  set allowed [dict get $replacement $master]
  set new_master [[ord::get_db] findMaster $allowed]
  if {$new_master eq "NULL" || [$new_master getHeight] != [[$inst getMaster] getHeight]} {
    error "$allowed has no view of the height of $master"
  }
  if {[get_lib_cells -quiet */$allowed] eq "" || [get_property [lindex [get_lib_cells */$allowed] 0] dont_use]} {
    error "$allowed is not an allowed cell of the release"
  }
  if {![$inst swapMaster $new_master]} {
    error "[$inst getName]: $master could not be swapped for $allowed"
  }
  dict incr swapped "$master -> $allowed"
}
foreach pair [lsort [dict keys $swapped]] {
  puts "swap $pair: [dict get $swapped $pair]"
}
legalize_changed $start_cells
route_changed $start_cells

# repair on the extracted wires of the swapped layout
# The larger gates load their drivers more and took about 70 ps from the
# worst setup path, so setup repair aims at 20 ps; hold aims at the flow's 10.
time_extracted swapped
set swapped_cells [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

# scan enable tree
# Case analysis holds scan_en constant in both modes, so repair leaves its
# tree alone, while sign-off judges the tree's slew as if it switched. Under
# the release's slower cells a leaf net of run e4 reached 338 ps against its
# 320 ps limit, so a tree buffer whose loads see more than 90% of the limit is
# sized up.
# The flow keeps the tree dont_touch, so each one is released for the swap.
unset_case_analysis [get_ports scan_en]
set slew_target 288.0
set larger [dict create BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R \
              BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12f_ASAP7_75t_R]
proc tree_load_slew {inst} {
  set net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  set worst 0.0
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $load slew_max])}]
  }
  return $worst
}
set upsized 0
for {set round 0} {$round < 3} {incr round} {
  set changed 0
  foreach inst [get_cells {scan_en_tree_* scan_en_root}] {
    set master [get_property $inst ref_name]
    if {[tree_load_slew $inst] <= $slew_target || ![dict exists $larger $master]} continue
    unset_dont_touch $inst
    replace_cell $inst [dict get $larger $master]
    set_dont_touch $inst
    incr changed
  }
  incr upsized $changed
  if {!$changed} break
}
set worst_tree 0.0
foreach inst [get_cells {scan_en_tree_* scan_en_root}] {
  set worst_tree [expr {max($worst_tree, [tree_load_slew $inst])}]
}
puts [format "scan enable tree: %d buffers sized up, worst load slew %.1f ps" $upsized $worst_tree]
set_case_analysis 0 [get_ports scan_en]

connect_supplies
legalize_changed $swapped_cells
route_changed $swapped_cells

# fill as the flow places it
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
connect_supplies
check_placement -verbose
drt::check_drc -output_file $final/route_drc.rpt

# views
write_db $results/6_final.odb
write_def $final/$top.def
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $final/$top.v

# changes against the start
# A clock cell drives a net of the tree; its sinks do not count.
set added 0
set resized 0
set moved 0
set clock_cells 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set present $name 1
  if {![dict exists $start_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $start_cells $name] master location
  set was_resized [expr {[[$inst getMaster] getName] ne $master}]
  set was_moved [expr {[$inst getLocation] ne $location}]
  incr resized $was_resized
  incr moved $was_moved
  if {$was_resized || $was_moved} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        incr clock_cells
        break
      }
    }
  }
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![dict exists $present $name]} { incr removed }
}
puts "eco cells: added $added, removed $removed, resized $resized, moved $moved, clock tree cells changed $clock_cells; nets rerouted [dict size $rerouted]"

# timing on the release's extraction rules
time_extracted after

set summary [open $results/eco_summary.tsv w]
puts $summary "figure\tvalue"
foreach {figure value} [list cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
                          clock_cells_changed $clock_cells nets_rerouted [dict size $rerouted]] {
  puts $summary "$figure\t$value"
}
foreach pair [lsort [dict keys $swapped]] {
  puts $summary "swapped [string map {" -> " ">"} $pair]\t[dict get $swapped $pair]"
}
puts $summary [join $figures \n]
close $summary
