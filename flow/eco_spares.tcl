# Metal-only ECO on the routed base: the patch wired into spare cells
#
# The mapped patch names, for each spare that the change uses, the net of
# each of its pins, and for each changed register input its new net. Only
# connections change: no cell is added, removed, moved or resized, fill
# included, and only the nets whose pins changed are routed again.

source flow/setup.tcl
source flow/corners.tcl
set start $::env(ECO_START_DIR)
set final $results/final
file mkdir $final

read_db $start/6_final.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints
define_scenes
set_propagated_clock [all_clocks]
source $rc_script
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M7 -clock M4-M7

# timing of every scene on freshly extracted wires, as sign-off reads it
set figures {}
proc time_extracted {stage} {
  extract_parasitics -ext_model_file $::rcx_rules
  write_spef $::results/eco_spares_$stage.spef
  read_spef $::results/eco_spares_$stage.spef
  foreach scene {slow fast slow_shift fast_shift} {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    puts [format "%s %s: setup %.1f hold %.1f" $stage $scene $setup $hold]
    lappend ::figures [format "setup_wns_%s_%s_ps\t%.1f" $scene $stage $setup] \
      [format "hold_wns_%s_%s_ps\t%.1f" $scene $stage $hold]
  }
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

set start_cells [cell_states]
global_route -start_incremental

# connections
set touched [dict create]
proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  return $net
}
proc move_pin {instance pin net_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "no instance $instance in the base" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "no pin $pin on $instance" }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::touched [$old getName] 1
    # a spare's tie net is dont_touch, and stays so for the other spares
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set net [net_named $net_name]
  $iterm connect $net
  dict set ::touched [$net getName] 1
}

set channel [open $::env(ECO_MAP)]
gets $channel
set spares_used [dict create]
set inputs_moved 0
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] kind instance pin net
  switch $kind {
    pin {
      if {![string match spare_* $instance]} { error "$instance is not a spare" }
      set inst [$block findInst $instance]
      $inst setDoNotTouch 0
      move_pin $instance $pin $net
      $inst setDoNotTouch 1
      dict set spares_used $instance 1
    }
    connect {
      move_pin $instance $pin $net
      incr inputs_moved
    }
    default { error "unknown line in the mapped patch: $line" }
  }
}
close $channel
puts "eco: [dict size $spares_used] spares wired in, $inputs_moved register inputs moved, [dict size $touched] nets touched"

# The equivalence target's bad case needs the netlist alone.
if {[info exists ::env(ECO_NETLIST_ONLY)]} {
  write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R FILLER* FILLERxp5*] $::env(ECO_NETLIST_ONLY)
  exit
}

# routing of the touched nets
# The other nets keep their wires, and the router reroutes a neighbour only
# where the new wires need its tracks.
set rerouted [dict create]
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  dict set rerouted $name 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $results/congestion_eco_spares.rpt
detailed_route -output_drc $results/eco_spares_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
drt::check_drc -output_file $final/route_drc.rpt

# views
write_db $results/6_final.odb
write_def $final/$top.def
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells [list TAPCELL_ASAP7_75t_R {*}$fill_cells] $final/$top.v

# changes against the base
set added 0
set resized 0
set moved 0
set rewired 0
set present [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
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
  if {![dict exists $present $name]} { incr removed }
}
puts "eco cells: added $added, removed $removed, resized $resized, moved $moved; spares used [dict size $spares_used]; nets rerouted [dict size $rerouted]"

time_extracted after

set summary [open $results/eco_spares_summary.tsv w]
puts $summary "figure\tvalue"
foreach {figure value} [list spares_used [dict size $spares_used] inputs_moved $inputs_moved \
                          cells_added $added cells_removed $removed cells_resized $resized cells_moved $moved \
                          nets_rerouted [dict size $rerouted]] {
  puts $summary "$figure\t$value"
}
puts $summary [join $figures \n]
close $summary
