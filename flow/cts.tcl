# Clock trees of both clocks, the banks hung on the raster tree ahead of its registers

source flow/setup.tcl
source flow/corners.tcl
load_scenes 3_3_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# banks off the tree
# The tree builder puts the banks on a macro tree of their own and clocks
# them far from the registers. We take their clock pins off before the tree
# is built and hang them on the register tree afterwards.
set bank_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set pin [$inst findITerm clk]
  lappend bank_pins $pin
  $pin disconnect
}

# trees
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set root_cells BUFx24_ASAP7_75t_L
set tree_options {}

# A clock slew limit (CLOCK_SLEW_LIMIT, ps) is met with 15% to spare for the
# routed wires, which came out up to 7 ps slower than the estimate at SS.
# Tree wires are then kept to 80 um, since a gated L2 root drove 183 um
# across the bank row, and roots may be smaller, since a BUFx24 behind an
# ICGx1 clock gate made 55 ps at the gate.
set slew_limited [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] && $::env(CLOCK_SLEW_LIMIT) ne ""}]
set slew_aim [expr {$slew_limited ? 0.85 * $::env(CLOCK_SLEW_LIMIT) : 1e9}]
if {$slew_limited} {
  set root_cells {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  lappend tree_options -distance_between_buffers 80
}
clock_tree_synthesis -buf_list $tree_cells -root_buf $root_cells -max_skew 25 {*}$tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Under a slew limit, a clock port whose edge at the tree is slower than the
# aim gets a buffer at its pin, since the SDC's weak driver sees the whole
# wire to the root buffer: 28 um made 55 ps at SS.
if {$slew_limited} {
  foreach port [get_ports {clk fab_clk}] {
    set net [get_nets -of_objects $port]
    set slowest [tcl::mathfunc::max {*}[lmap pin [get_pins -of_objects $net] { get_property $pin slew_max }]]
    if {$slowest <= $slew_aim} continue
    lassign [[$block findBTerm [get_full_name $port]] getFirstPinLocation] ok x y
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name clock_port_buffer -net_name clock_port
    puts [format "clock port %s: %.1f ps at the tree, buffered at its pin" [get_full_name $port] $slowest]
  }
  estimate_parasitics -placement
}

# port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# fabric tree delayed to the raster tree's insertion
# In scan shift both ports carry one clock, and the L2 outputs launched by a
# fabric tree that is 30 ps shorter fail the tester's hold against the mean of
# all registers. Buffers at the fabric root close the gap at the fast corner.
set fabric_delays 0
while {[mean_clock_arrival clk fast] - [mean_clock_arrival fab_clk fast] > 5.0 && $fabric_delays < 6} {
  set root_net [get_nets -of_objects [get_ports fab_clk]]
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net $root_net \
    -buffer_name fabric_clock_delay_$fabric_delays -net_name fabric_clock_delayed_$fabric_delays
  incr fabric_delays
  estimate_parasitics -placement
}
if {$fabric_delays} {
  read_constraints
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}
puts [format "fabric clock: %d delay buffers, means %.1f and %.1f ps at the fast corner" $fabric_delays \
  [mean_clock_arrival fab_clk fast] [mean_clock_arrival clk fast]]


# Midpoint of early and late rising arrival at a pin, in one scene.
proc arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clk arrival at $pin_name in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Buffer nets of the raster tree ahead of the clock gates, with the arrival
# at their loads in the slow scene.
proc tree_nets {} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {![dict exists $found $net]} {
        dict set found $net [arrival [pin_name $iterm] slow]
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $found
}

# The tree net whose loads arrive nearest the aim, among those with a load
# within reach of the pin; a far net costs 1 ps for each 4 um.
proc nearest_tree_net {nets pin aim} {
  lassign [$pin getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  dict for {net time} $nets {
    set distance 1e9
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] ok load_x load_y
      set distance [expr {min($distance, (abs($load_x - $x) + abs($load_y - $y)) / double($dbu))}]
    }
    set cost [expr {abs($time - $aim) + $distance / 4.0}]
    if {$cost < $best_cost} {
      set best $net
      set best_cost $cost
    }
  }
  return $best
}

# banks back on the raster tree
# Each bank gets a buffer of its own, fed from the tree net whose arrival
# puts its clock pin about 50 ps ahead of the register mean, so that the
# bank inputs hold without a chain of hold buffers. The buffer's delay is
# first estimated, then measured and the feed chosen again.
set register_mean [mean_clock_arrival clk slow]
set bank_lead 50.0
set bank_buffer_delay 25.0
set nets [tree_nets]
set bank_buffers {}

# Under a clock slew limit the banks get a BUFx12f: the BUFx6f edge at a bank
# clock pin was 57 ps at SS.
set bank_buffer_cell [expr {$slew_limited ? "BUFx12f_ASAP7_75t_L" : "BUFx6f_ASAP7_75t_L"}]
foreach pin $bank_pins {
  set net [nearest_tree_net $nets $pin [expr {$register_mean - $bank_lead - $bank_buffer_delay}]]
  $pin connect $net
  lassign [$pin getAvgXY] ok x y
  set buffer [insert_buffer -buffer_cell $bank_buffer_cell -load_pins [get_pins [pin_name $pin]] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name bank_clock_buffer -net_name bank_clock]
  lappend bank_buffers [$block findInst [get_full_name $buffer]]
}
estimate_parasitics -placement

foreach pin $bank_pins buffer $bank_buffers {
  set input [$buffer findITerm A]
  set delay [expr {[arrival [pin_name $pin] slow] - [arrival [pin_name $input] slow]}]
  set net [nearest_tree_net $nets $pin [expr {$register_mean - $bank_lead - $delay}]]
  if {$net ne [$input getNet]} {
    $input disconnect
    $input connect $net
  }
}
estimate_parasitics -placement

# A bank whose lead is still under the floor tries the nearest nets that
# arrive early enough, however far, and keeps the one that gives it the lead
# nearest the aim, since the west banks lie far from every early net. A feed
# moved loads the tree, so the banks are judged again in a second round.
# The floor is a setting of the flow (BANK_LEAD_FLOOR, in ps); without it the
# banks keep their first feeds, as release 1.3's database was built.
set bank_lead_floor [expr {[info exists ::env(BANK_LEAD_FLOOR)] && $::env(BANK_LEAD_FLOOR) ne "" ? $::env(BANK_LEAD_FLOOR) : -1e9}]
proc bank_lead {pin} {
  expr {$::register_mean - [arrival [pin_name $pin] slow]}
}
proc distance_to {net pin} {
  lassign [$pin getAvgXY] ok x y
  set distance 1e12
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok load_x load_y
    set distance [expr {min($distance, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $distance
}

# Under a clock slew limit, a bank whose feed has a load slower than the aim
# is fed again too, and a feed that leaves one so counts as short: the far
# feeds that the floor picked for the middle banks reached 60 ps at SS.
proc feed_slew_cost {net} {
  set slowest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set slowest [expr {max($slowest, [get_property [get_pins [pin_name $iterm]] slew_max])}]
    }
  }
  expr {$slowest > $::slew_aim ? 1000 : 0}
}

# BANK_FEED_CANDIDATES: how many early nets a short bank tries (six by default)
set bank_feed_candidates [expr {[info exists ::env(BANK_FEED_CANDIDATES)] && $::env(BANK_FEED_CANDIDATES) ne "" ? $::env(BANK_FEED_CANDIDATES) : 6}]
foreach round {1 2} {
  foreach pin $bank_pins buffer $bank_buffers {
    set lead [bank_lead $pin]
    set input [$buffer findITerm A]
    set slew_cost [feed_slew_cost [$input getNet]]
    if {$lead >= $bank_lead_floor && !$slew_cost} continue
    set latest [expr {[dict get $nets [$input getNet]] - ($bank_lead_floor - $lead)}]
    set early [dict keys [dict filter $nets script {net time} { expr {$time <= $latest} }]]
    set early [lrange [lsort -real -index 1 [lmap net $early { list $net [distance_to $net $pin] }]] 0 [expr {$bank_feed_candidates - 1}]]
    set best [$input getNet]
    set best_cost [expr {abs($lead - $bank_lead) + $slew_cost}]
    foreach candidate $early {
      set net [lindex $candidate 0]
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set trial [bank_lead $pin]
      set cost [expr {abs($trial - $bank_lead) + ($trial < $bank_lead_floor ? 1000 : 0) + [feed_slew_cost $net]}]
      if {$cost < $best_cost} {
        set best $net
        set best_cost $cost
      }
    }
    $input disconnect
    $input connect $best
    estimate_parasitics -placement
    puts [format "bank clock %s: round %d, lead %.1f ps, fed again for %.1f ps" [pin_name $pin] $round $lead [bank_lead $pin]]
  }
}

foreach pin $bank_pins {
  puts [format "bank clock %s: %+.1f ps from the register mean (slow)" [pin_name $pin] \
    [expr {[arrival [pin_name $pin] slow] - $register_mean}]]
}

# port registers skewed for hold
# A port path has no common clock path, so at FF sign-off takes the budget's
# reference register early and the port register late, about 19 ps of OCV on
# 200 ps of insertion, and with the uncertainty and the margin each port bit
# of the first two-lane layout took two to five hold buffers, 3,900 in all.
# With PORT_SKEW set (ps), the clock gates of 8 or more registers that
# capture from input ports are fed from the tree net that puts their mean
# arrival at the fast corner that much ahead of the clock's mean, and the
# gates of registers that launch to output ports get delay buffers that put
# theirs that much behind it. Both stay well inside the port skew limit.
proc clock_arrival {pin_name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin_name]
  if {![regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    error "no clock arrival at $pin_name in scene $scene"
  }
  expr {($early + $late) / 2.0}
}

proc gate_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} { return $inst }
    if {![string match BUF* $master]} { return "" }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_tree_nets {clock scene} {
  set found {}
  set nets [list [[[ord::get_db_block] findBTerm $clock] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {![dict exists $found $net] && ![string match bank_clock* [$net getName]]} {
        dict set found $net [clock_arrival [pin_name $iterm] $scene]
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} { lappend nets [$output getNet] }
    }
  }
  return $found
}

# clock gates and the clock pins of their port registers
proc port_gates {pins} {
  set block [ord::get_db_block]
  set gates {}
  foreach pin $pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} continue
    set gate [gate_of $clock_pin]
    if {$gate eq ""} continue
    dict lappend gates [$gate getName] [pin_name $clock_pin]
  }
  dict map {gate registers} $gates { lsort -unique $registers }
}

proc gate_offset {registers clock} {
  set sum [tcl::mathop::+ {*}[lmap register $registers { clock_arrival $register fast }]]
  expr {$sum / [llength $registers] - [mean_clock_arrival $clock fast]}
}

if {[info exists ::env(PORT_SKEW)] && $::env(PORT_SKEW) ne ""} {
  set skew $::env(PORT_SKEW)
  set inputs [get_ports {ras_* res_ready l2_in_*} -filter "direction == input"]
  set outputs [get_ports {ras_* res_* l2_out_*} -filter "direction == output"]
  set capture [port_gates [get_fanout -from $inputs -endpoints_only -flat]]
  set launch [port_gates [get_fanin -to $outputs -startpoints_only -flat]]
  set tree {}
  foreach clock {clk fab_clk} { dict set tree $clock [clock_tree_nets $clock fast] }

  dict for {gate_name registers} $capture {
    if {[llength $registers] < 8 || [dict exists $launch $gate_name]} continue
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set clock [expr {[string match u_l2_pipe* $gate_name] ? "fab_clk" : "clk"}]
    set offset [gate_offset $registers $clock]
    set before [$input getNet]
    set aim [expr {[clock_arrival [pin_name $input] fast] - $offset - $skew}]
    set close [dict filter [dict get $tree $clock] script {net time} { expr {abs($time - $aim) <= 5.0} }]
    set net ""
    if {[dict size $close]} {
      set net [lindex [lsort -real -index 1 [lmap net [dict keys $close] { list $net [distance_to $net $input] }]] 0 0]
    }
    if {$net ne "" && $net ne $before} {
      $input disconnect
      $input connect $net
      estimate_parasitics -placement
      set now [gate_offset $registers $clock]
      if {abs($now + $skew) >= abs($offset + $skew) || [feed_slew_cost $net]} {
        $input disconnect
        $input connect $before
        estimate_parasitics -placement
      }
    }
    puts [format "port gate %s: %d capturing registers, %+.1f ps from the %s mean at the fast corner, now %+.1f ps" \
      $gate_name [llength $registers] $offset $clock [gate_offset $registers $clock]]
  }

  # A launch gate is skewed only when its registers take their data from the
  # port capture registers above, as the L2 stage 2 does: the output register
  # of the results captures from the lanes, and delayed it took 623 hold
  # buffers at its inputs for 216 that it saved at the ports.
  set early_gates [dict keys [dict filter $capture script {gate registers} { expr {[llength $registers] >= 8} }]]
  dict for {gate_name registers} $launch {
    if {[llength $registers] < 8 || [dict exists $capture $gate_name]} continue
    set data_pins [lmap register $registers { string map {/CLK /D} $register }]
    set sources [port_gates [get_fanin -to [get_pins $data_pins] -startpoints_only -flat]]
    if {![dict size $sources] || [llength [lmap gate [dict keys $sources] { expr {$gate in $early_gates ? [continue] : $gate} }]]} {
      puts "port gate $gate_name: [llength $registers] launching registers, not skewed, since they capture from other registers"
      continue
    }
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    set clock [expr {[string match u_l2_pipe* $gate_name] ? "fab_clk" : "clk"}]
    set offset [gate_offset $registers $clock]
    set delays 0
    while {[gate_offset $registers $clock] < $skew - 5.0 && $delays < 3} {
      lassign [$input getAvgXY] ok x y
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins [pin_name $input]] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name port_clock_delay -net_name port_clock_delay
      incr delays
      estimate_parasitics -placement
    }
    puts [format "port gate %s: %d launching registers, %+.1f ps from the %s mean at the fast corner, now %+.1f ps with %d delay buffers" \
      $gate_name [llength $registers] $offset $clock [gate_offset $registers $clock] $delays]
  }
}

# scan chains in falling order of clock arrival
source flow/scan_reorder.tcl
estimate_parasitics -placement

# clock buffers without loads
# A moved gate or bank feed can leave the leaf buffer that fed it with no
# sink. With CLOCK_TREE_PRUNE set, such buffers go, and the ones that fed only
# them after them.
proc prune_clock_tree {} {
  set block [ord::get_db_block]
  set pruned 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {![regexp {^(clkbuf_|bank_clock_buffer|fabric_clock_delay|port_clock_delay|clock_port_buffer)} [$inst getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} { odb::dbNet_destroy $net }
      incr pruned
      set again 1
    }
  }
  return $pruned
}
set prune [expr {[info exists ::env(CLOCK_TREE_PRUNE)] && $::env(CLOCK_TREE_PRUNE) ne ""}]
if {$prune} {
  puts "clock tree: [prune_clock_tree] buffers without loads removed"
  estimate_parasitics -placement
}

# timing repair at both corners and in both modes
report_scenes tree
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
connect_supplies
detailed_placement
check_placement -verbose
if {$prune} {
  puts "clock tree: [prune_clock_tree] buffers without loads removed after repair"
}
estimate_parasitics -placement
report_scenes repaired

save_stage 4_cts
