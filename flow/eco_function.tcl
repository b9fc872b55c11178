# Functional ECO on the routed database of the previous release

source flow/setup.tcl
source flow/corners.tcl
set start $::env(ECO_START_DIR)
set patch_file $::env(ECO_PATCH)
set final $results/final
file mkdir $final

read_db $start/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_constraints
define_scenes
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use

# Times every scene on freshly extracted wires, as sign-off does, with the
# worst path into the merge loop's W registers.
set figures {}
proc time_extracted {stage} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results/eco_function_$stage.spef
  read_spef $::results/eco_function_$stage.spef
  foreach scene {slow fast slow_shift fast_shift} {
    set setup [worst_slack -max -scene $scene]
    set tns [total_negative_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s %s: setup %.1f tns %.1f hold %.1f" $stage $scene $setup $tns $hold]
    lappend ::figures [format "setup_wns_%s_%s_ps\t%.1f" $scene $stage $setup] \
      [format "setup_tns_%s_%s_ps\t%.1f" $scene $stage $tns] [format "hold_wns_%s_%s_ps\t%.1f" $scene $stage $hold]
  }
  set loop [get_pins -quiet {*u_merge.w_record*/D *u_merge.w_from*/D}]
  set path [lindex [find_timing_paths -to $loop -path_delay max -group_path_count 1 -scenes slow] 0]
  set slack [get_property $path slack]
  puts [format "%s merge loop: setup %.1f ps from %s to %s" $stage $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -to $loop -path_delay max -scenes slow -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $::results/merge_loop_$stage.txt
  lappend ::figures [format "merge_loop_setup_%s_ps\t%.1f" $stage $slack]
}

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

# Legalizes new and changed cells. The clock tree, the banks and every other
# cell stay LOCKED, so that only the patch and the cells that repair sizes
# move.
proc legalize_changed {states} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $states $name]} {
      lassign [dict get $states $name] master location
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Ends an incremental round: a net that gained, lost or moved a pin is
# routed afresh, the others keep their wires.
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
  foreach name $::removed_nets {
    dict set touched $name 1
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
  global_route -end_incremental -congestion_report_file $::results/congestion_eco_function.rpt
  detailed_route -output_drc $::results/eco_function_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}

time_extracted before

remove_fillers
set start_cells [cell_states]
set removed_nets {}
global_route -start_incremental

# patch
# Each line names a gate of the new synthesis with its nets, a new register,
# the registers that share its clock, or a register input that changes net.
set patch [open $patch_file]
gets $patch
set lines [split [string trim [read $patch]] \n]
close $patch

proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco_* $name]} {
      error "the patch names $name, which the database does not hold"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

set new_cells {}
set new_registers {}
set siblings [dict create]
set old_nets {}
foreach line $lines {
  lassign [split $line \t] kind name master connections
  switch $kind {
    cell -
    register {
      set cell_master [$db findMaster $master]
      if {$cell_master eq "NULL"} { error "no cell $master" }
      set inst [odb::dbInst_create $block $cell_master $name]
      foreach connection [split $connections " "] {
        regexp {^([^=]+)=(.*)$} $connection -> pin net
        [$inst findITerm $pin] connect [patch_net $net]
      }
      lappend new_cells $inst
      if {$kind eq "register"} { lappend new_registers $inst }
    }
    clock {
      dict set siblings $name [split $connections " "]
    }
    connect {
      lassign [split $line \t] kind name pin net
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { error "no register $name in the database" }
      set iterm [$inst findITerm $pin]
      lappend old_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect [patch_net $net]
    }
    default {
      error "unknown patch line: $line"
    }
  }
}
puts "patch: [llength $new_cells] cells, [llength $new_registers] registers, [llength $old_nets] register inputs moved"

# dead logic
# A net left without loads loses its driver, and so on back through the old
# cone, as far as registers, ports and the clock tree.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { incr count }
  }
  return $count
}
set swept 0
set queue $old_nets
while {[llength $queue]} {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [loads $net] > 0 || [$net getSigType] eq "CLOCK"} continue
  set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
  foreach inst $drivers {
    set cell [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|DLL|fakeram|TAPCELL)} $cell] || [[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {$input ne "NULL" && [$iterm isInputSignal]} { lappend queue [$input getName] }
    }
    odb::dbInst_destroy $inst
    incr swept
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    lappend removed_nets $name
    odb::dbNet_destroy $net
  }
}
puts "swept $swept cells of the old cones"

# placement beside the logic
# Each new cell starts at the mean of the placed pins on its nets, in rounds,
# so that a chain of new cells spreads between its ends.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]

# A gate that drives a register's D input stands at that register, since the
# register's old cone ends there and the path has no slack for a long wire.
set anchored [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      set register [$load getInst]
      if {[[$load getMTerm] getName] ne "D" || [$register getPlacementStatus] in {NONE UNPLACED}} continue
      if {![string match SDFH* [[$register getMaster] getName]]} continue
      set box [$register getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
      dict set anchored [$inst getName] 1
    }
  }
}
puts "[dict size $anchored] new gates placed at the register that they drive"

for {set round 0} {$round < 8} {incr round} {
  foreach inst $new_cells {
    if {[dict exists $anchored [$inst getName]]} continue
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} continue
        if {[$neighbour getPlacementStatus] in {NONE UNPLACED} && ![dict exists $placed [$neighbour getName]]} continue
        lassign [centre $neighbour] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
    if {$count == 0} continue
    $inst setLocation [expr {int($xs / $count)}] [expr {int($ys / $count)}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed [$inst getName]]} { error "[$inst getName] has no placed neighbour" }
}

# A new register then moves to the nearest register on its clock gate, so
# that its leaf net stays short.
proc centre_of_name {name} {
  return [centre [[ord::get_db_block] findInst $name]]
}
foreach inst $new_registers {
  lassign [centre $inst] x y
  set best 1e18
  set target {}
  foreach sibling [dict get $siblings [$inst getName]] {
    if {[[ord::get_db_block] findInst $sibling] eq "NULL"} continue
    lassign [centre_of_name $sibling] sx sy
    set gap [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$gap < $best} {
      set best $gap
      set target [list $sx $sy]
    }
  }
  $inst setLocation {*}$target
}

# new registers
# The clock comes from the leaf net of the nearest register on the same gate,
# and the register joins the scan chain of the nearest register of the raster
# clock, on one of the shortest chains, after it in the shift order.
proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set chains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  dict set chains [$inst getName] 1
}
# chain of each scan flop, by tracing from the scan inputs
proc follow_link {net} {
  set found {}
  set stack [list $net]
  set seen [dict create]
  while {[llength $stack]} {
    set stack [lassign $stack current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found $inst
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
        lappend stack [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}
set chain_of [dict create]
set chain_length [dict create]
set chain_lockup [dict create]
# A chain with a lockup latch or with fabric flops keeps its length.
for {set chain 0} {$chain < 16} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [follow_link $net]
    if {[llength $next] != 1} break
    set inst [lindex $next 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      dict set chain_lockup $chain 1
      set net [[$inst findITerm Q] getNet]
      continue
    }
    dict set chain_of [$inst getName] $chain
    if {[regexp {u_fabric|u_l2_pipe} [$inst getName]]} { dict set chain_lockup $chain 1 }
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  dict set chain_length $chain $length
}
puts "chains before: [lmap chain [lsort -integer [dict keys $chain_length]] {dict get $chain_length $chain}]"

set scan_enable_pins {}
foreach inst $new_registers {
  set name [$inst getName]
  set nearest NULL
  set best 1e18
  foreach sibling [dict get $siblings $name] {
    set other [$block findInst $sibling]
    if {$other eq "NULL"} continue
    set gap [distance $inst $other]
    if {$gap < $best} {
      set best $gap
      set nearest $other
    }
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]

  # The shortest chains without a lockup latch take the new registers.
  set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_length] {
    expr {[dict exists $chain_lockup $chain] ? 1e9 : [dict get $chain_length $chain]}}]]
  set after NULL
  set best 1e18
  foreach other [$block getInsts] {
    set other_name [$other getName]
    if {![dict exists $chain_of $other_name]} continue
    set chain [dict get $chain_of $other_name]
    if {[dict get $chain_length $chain] != $shortest || [dict exists $chain_lockup $chain]} continue
    set link [[$other findITerm QN] getNet]
    set successors [follow_link $link]
    if {[llength $successors] != 1 || ![string match SDFH* [[[lindex $successors 0] getMaster] getName]]} continue
    set gap [distance $inst $other]
    if {$gap < $best} {
      set best $gap
      set after $other
    }
  }
  if {$after eq "NULL"} { error "no place in a chain for $name" }
  set chain [dict get $chain_of [$after getName]]
  set successor [lindex [follow_link [[$after findITerm QN] getNet]] 0]
  set successor_si [$successor findITerm SI]
  set link [$successor_si getNet]
  $successor_si disconnect
  $successor_si connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $link
  # The scan enable tree is dont_touch for repair; it is opened for this one pin.
  set enable [[$after findITerm SE] getNet]
  set held [$enable isDoNotTouch]
  $enable setDoNotTouch 0
  [$inst findITerm SE] connect $enable
  $enable setDoNotTouch $held
  dict set chain_of $name $chain
  dict incr chain_length $chain
  puts "register $name: clock [[[$inst findITerm CLK] getNet] getName], chain $chain after [$after getName]"
}
puts "chains after: [lmap chain [lsort -integer [dict keys $chain_length]] {dict get $chain_length $chain}]"
connect_supplies

# The equivalence check's bad case needs only the patched netlist.
if {[info exists ::env(ECO_PATCH_ONLY)]} {
  write_verilog $::env(ECO_PATCH_ONLY)
  exit
}

set wanted [dict create]
foreach inst $new_cells {
  dict set wanted [$inst getName] [centre $inst]
}
legalize_changed $start_cells
set displacement 0
foreach inst $new_cells {
  lassign [dict get $wanted [$inst getName]] wx wy
  lassign [centre $inst] x y
  set displacement [expr {max($displacement, abs($x - $wx) + abs($y - $wy))}]
}
puts [format "largest move of a new cell in legalization: %.1f um" [expr {double($displacement) / $dbu}]]
route_changed $start_cells

# repair on extracted wires
time_extracted patched
set patched_cells [cell_states]
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 10

# scan enable tree
# Case analysis holds scan_en in both modes, so repair leaves its tree alone,
# while sign-off judges the tree's slew as if it switched. The new registers
# load some of its leaf nets: in a first trial two clock-gate SE pins of the
# L2 stages reached 333 ps against 320. As in the kit update's ECO, a tree
# buffer whose loads see more than 90% of the limit is sized up.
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
legalize_changed $patched_cells
route_changed $patched_cells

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
set added 0
set resized 0
set moved 0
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
  incr resized [expr {[[$inst getMaster] getName] ne $master}]
  incr moved [expr {[$inst getLocation] ne $location}]
}
set removed 0
foreach name [dict keys $start_cells] {
  if {![string match FILLER* [lindex [dict get $start_cells $name] 0]] && ![dict exists $present $name]} { incr removed }
}
puts "eco cells: added $added, removed $removed, resized $resized, moved $moved; nets rerouted [dict size $rerouted]"

time_extracted after

set summary [open $results/eco_function_summary.tsv w]
puts $summary "figure\tvalue"
foreach {figure value} [list patch_cells [llength $new_cells] new_registers [llength $new_registers] \
                          swept_cells $swept cells_added $added cells_removed $removed cells_resized $resized \
                          cells_moved $moved nets_rerouted [dict size $rerouted]] {
  puts $summary "$figure\t$value"
}
puts $summary [join $figures \n]
close $summary
