# Timing of the hand-off alone: the block from its netlist and SPEF, or its timing model in a wrapper

set role $::env(HANDOFF_ROLE)
set sdc_file $::env(HANDOFF_SDC)

# Every result line starts with this word, so that the driver reads nothing else.
proc emit {args} { puts "handoff [join $args \t]" }
proc ps {value} { format %.3f $value }

# constraints file as text
# A hand-off SDC must stand alone, so a source or include is refused before
# the file is read, even where the named file happens to exist.
set stream [open $sdc_file]
set text [read $stream]
close $stream
set number 0
set refused 0
foreach line [split $text \n] {
  incr number
  if {[regexp {(^|[;\[\{])\s*(source|include)(\s|$)} $line]} {
    emit sources $number [string trim $line]
    set refused 1
  }
}
if {$refused} {
  puts "Error: $sdc_file reads other files"
  exit 1
}

# The SDC may declare its units. The timer then takes its numbers in them,
# and every figure below is reported in ps.
set time_unit ""
set capacitance_unit ""
foreach line [regexp -all -inline -line {^\s*set_units\s.*$} $text] {
  foreach quantity {time capacitance} {
    regexp -- "-$quantity\\s+(\\S+)" $line -> ${quantity}_unit
  }
}

# libraries and design
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
if {$role eq "view"} {
  read_liberty $::env(HANDOFF_VIEW_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design $::env(HANDOFF_WRAPPER_TOP)
} else {
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::env(HANDOFF_TOP)
}

# constraints, then parasitics
if {$time_unit ne ""} { set_cmd_units -time $time_unit }
if {$capacitance_unit ne ""} { set_cmd_units -capacitance $capacitance_unit }
read_sdc $sdc_file
set_cmd_units -time ps -capacitance fF
if {$role ne "view"} {
  read_spef $::env(HANDOFF_SPEF)
  report_parasitic_annotation
}

# The checks that sign-off folds into its setup and hold figures: setup
# and hold, recovery and removal, and clock gating, on chip variation.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation

# ports without a delay
# The timer's own check leaves out clock ports and ports held by case analysis.
with_output_to_variable found { check_setup -verbose -no_input_delay -no_output_delay }
set direction ""
set missing 0
foreach line [split $found \n] {
  if {[regexp {missing set_(input|output)_delay} $line -> direction]} continue
  if {[regexp {^\s+(\S+)$} $line -> port] && $direction ne ""} {
    emit missing $direction $port
    incr missing
  } elseif {[string trim $line] ne ""} {
    puts "Error: unexpected line from check_setup: $line"
    exit 1
  }
}
if {$missing} {
  puts "Error: $missing ports have no delay in $sdc_file"
  exit 1
}

# timing model, for a provisional hand-off only
if {$role eq "model"} {
  write_timing_model -library_name $::env(HANDOFF_LIBRARY) -cell_name $::env(HANDOFF_TOP) $::env(HANDOFF_MODEL)
  emit model $::env(HANDOFF_MODEL)
  emit end
  exit
}

# the tree of a clock's second port
# Where one clock drives two ports, the model hangs every check on one of
# them. The views check sets the mean arrival of the other port's tree in the
# block beside the one that the model assumes. Clock gates and banks stay out
# of the mean, as in the reference arrivals below.
set tree_cells {}
if {[info exists ::env(HANDOFF_TREE_PORT)]} {
  set tree_port $::env(HANDOFF_TREE_PORT)
  set reached [dict create]
  foreach pin [get_fanout -from [get_ports $tree_port]] {
    dict set reached [get_full_name $pin] 1
  }
  set total 0.0
  set count 0
  foreach sink [all_registers -clock_pins] {
    if {![dict exists $reached [get_full_name $sink]]} continue
    set cell [get_cells -of_objects $sink]
    lappend tree_cells $cell
    set master [get_property $cell ref_name]
    if {[string match ICG* $master] || [string match fakeram* $master]} continue
    set late [get_property $sink arrival_max_rise]
    if {$late eq ""} continue
    set total [expr {$total + $late}]
    incr count
  }
  if {!$count} {
    puts "Error: $tree_port reaches no register"
    exit 1
  }
  emit tree $tree_port [ps [expr {$total / $count}]] $count
}
if {[info exists ::env(HANDOFF_CLOCK_PIN)]} {
  set pin [get_pins $::env(HANDOFF_CLOCK_PIN)]
  emit clock_pin $::env(HANDOFF_CLOCK_PIN) [ps [get_property $pin arrival_min_rise]] [ps [get_property $pin arrival_max_rise]]
}
if {$role eq "tree"} {
  emit end
  exit
}

# worst slack and its paths
emit setup [ps [worst_slack -max]]
emit hold [ps [worst_slack -min]]
foreach {delay check} {max setup min hold} {
  emit path $check
  report_checks -path_delay $delay -sort_by_slack -format full_clock_expanded -digits 3
}

# reference pin arrivals and the mean over the registers of each clock
# Clock gates and banks are no sinks of the tree, so they stay out of the mean.
if {[info exists ::env(HANDOFF_REFERENCES)]} {
  foreach {clock pin} $::env(HANDOFF_REFERENCES) {
    set reference [get_pins $pin]
    set total 0.0
    set count 0
    foreach sink [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [get_cells -of_objects $sink]
      set master [get_property $cell ref_name]
      if {[string match ICG* $master] || [string match fakeram* $master]} continue
      set early [get_property $sink arrival_min_rise]
      set late [get_property $sink arrival_max_rise]
      if {$early eq "" || $late eq ""} continue
      set total [expr {$total + ($early + $late) / 2.0}]
      incr count
    }
    if {!$count} {
      puts "Error: clock $clock reaches no register"
      exit 1
    }
    emit arrival $clock $pin [ps [get_property $reference arrival_min_rise]] \
      [ps [get_property $reference arrival_max_rise]] [ps [expr {$total / $count}]] $count
  }
}

# port groups
# Each group is timed from its inputs or to its outputs, so that the block
# and its view can be set side by side.
if {[info exists ::env(HANDOFF_PORT_GROUPS)]} {
  foreach {group pattern direction} $::env(HANDOFF_PORT_GROUPS) {
    set ports [get_ports -quiet $pattern -filter "direction == $direction"]
    if {![llength $ports]} continue
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set worst {}
    foreach delay {max min} {
      set slack ""
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
        set value [get_property $path slack]
        if {$slack eq "" || $value < $slack} { set slack $value }
      }
      lappend worst [expr {$slack eq "" ? "none" : [ps $slack]}]
      emit path $group $delay
      report_checks $side $ports -path_delay $delay -format full_clock_expanded -digits 3
    }
    emit group $group {*}$worst
  }

  # The groups whose record names the tree's gap are timed once more, apart
  # for the paths through that tree and for all others: an input group to the
  # tree's registers and to every other endpoint, an output group from the
  # tree's registers and from every other startpoint.
  if {$role eq "block" && [info exists ::env(HANDOFF_TREE_GROUPS)]} {
    set in_tree [dict create]
    foreach cell $tree_cells {
      dict set in_tree [get_full_name $cell] 1
    }
    set other_cells {}
    foreach cell [get_cells -of_objects [all_registers -clock_pins]] {
      if {![dict exists $in_tree [get_full_name $cell]]} { lappend other_cells $cell }
    }
    set sides [dict create \
      input [list -to [concat [all_outputs] $other_cells]] \
      output [list -from [concat [all_inputs -no_clocks] $other_cells]]]
    proc tree_split {kind} {
      global tree_cells sides
      foreach {group pattern direction} $::env(HANDOFF_PORT_GROUPS) {
        if {$group ni $::env(HANDOFF_TREE_GROUPS)} continue
        set ports [get_ports -quiet $pattern -filter "direction == $direction"]
        if {![llength $ports] || ![llength $tree_cells]} {
          puts "Error: group $group has no ports that the tree of $::env(HANDOFF_TREE_PORT) can time"
          exit 1
        }
        set port_side [expr {$direction eq "input" ? "-from" : "-to"}]
        set tree_side [expr {$direction eq "input" ? "-to" : "-from"}]
        set worst {}
        foreach delay {max min} {
          foreach ends [list [list $tree_side $tree_cells] [dict get $sides $direction]] {
            set slack ""
            foreach path [find_timing_paths $port_side $ports {*}$ends -path_delay $delay \
                            -group_path_count 1 -sort_by_slack] {
              set value [get_property $path slack]
              if {$slack eq "" || $value < $slack} { set slack $value }
            }
            lappend worst [expr {$slack eq "" ? "none" : [ps $slack]}]
          }
        }
        emit $kind $group $direction {*}$worst
      }
    }
    tree_split tree_group
  }

  # The block earns a reconvergence credit on the clock path that the port
  # register shares with the reference pin, which a timing model cannot know.
  # The groups are timed again without it, so that the credit shows apart.
  if {$role eq "block"} {
    set ::sta_crpr_enabled 0
    foreach {group pattern direction} $::env(HANDOFF_PORT_GROUPS) {
      set ports [get_ports -quiet $pattern -filter "direction == $direction"]
      if {![llength $ports]} continue
      set side [expr {$direction eq "input" ? "-from" : "-to"}]
      set worst {}
      foreach delay {max min} {
        set slack ""
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack] {
          set value [get_property $path slack]
          if {$slack eq "" || $value < $slack} { set slack $value }
        }
        lappend worst [expr {$slack eq "" ? "none" : [ps $slack]}]
      }
      emit uncredited $group {*}$worst
    }
    if {[info exists ::env(HANDOFF_TREE_GROUPS)]} {
      tree_split uncredited_tree_group
    }
  }
}
emit end
