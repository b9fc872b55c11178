# Scan chains ordered by clock arrival once the tree is built
#
# A chain stitched by location passes between flops of different clock-gate
# branches, and where the capturing flop is clocked later than the launching
# one its scan input needs hold buffers. Each chain keeps its flops, and the
# lockup latch stays at the one change of domain, but the flops are put in
# falling order of their clock arrival at the fast corner, a leaf net's flops
# together and in rows, so that each shift edge reaches a flop no later than
# the one before. A synchronizer's second stage keeps following its first.

set reorder_block [ord::get_db_block]
set reorder_dbu [$reorder_block getDbUnitsPerMicron]

# The next scan stage on a net, also behind the buffers and inverter pairs
# that placement's repair put on the net: {input ITERM} for a flop's scan
# input or the lockup latch, {output ITERM} for the pin on the net that
# leads to the chain's scan_out port.
proc next_scan {net port} {
  set queue [list $net 0 NULL]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted first]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        if {$first eq "NULL"} { error "$port is on a flop's own output net [$net getName]" }
        return [list output $first]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {!$inverted && [string match SDFH* $master] && $pin eq "SI"} { return [list input $iterm] }
      if {!$inverted && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} { return [list input $iterm] }
      if {[regexp {^(BUF|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        lappend queue $output [expr {$inverted ^ [string match INV* $master]}] [expr {$first eq "NULL" ? $iterm : $first}]
      }
    }
  }
  error "no scan stage after net [$net getName]"
}

# Takes a scan input off its net, and the buffers that then drive nothing
# The net that the pin is about to join again is kept: where a flop keeps its
# place at the head of a chain, its old link is the new one.
proc disconnect_scan {iterm {keep NULL}} {
  set net [$iterm getNet]
  $iterm disconnect
  while {$net ne "NULL" && $net ne $keep && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set driver [lindex [$net getITerms] 0]
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || [[$driver getMTerm] getName] ne "Y"} break
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::reorder_removed
    set net $input
  }
}
set reorder_removed 0

# The input pin where a chain's tail towards its scan_out port begins: walking
# back from the port through buffers and inverters that drive nothing else,
# the pin of the first cell whose input net also feeds other logic. Only
# that pin may move to the new last flop, since a cell before it serves the
# function too.
proc tail_input {port} {
  set net [[$::reorder_block findBTerm $port] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq "NULL"} { error "$port has no driver on net [$net getName]" }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      error "$port is driven by [$inst getName] itself, with no buffer to move"
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads > 1 || [llength [$net getBTerms]]} { return $input }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set source [$iterm getInst] }
    }
    if {$source eq "NULL" || ![regexp {^(BUF|INV)} [[$source getMaster] getName]]} { return $input }
  }
  error "the tail of $port is longer than 16 cells"
}

# Every pin but the scan inputs, the lockup latch's and the chain tails must
# keep its net, or the reorder has changed the function.
proc pin_nets {} {
  set nets [dict create]
  foreach inst [$::reorder_block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      dict set nets "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
    }
  }
  return $nets
}
set reorder_before [pin_nets]
set reorder_moved {}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The port that reaches a net through buffers and inverters, if any
proc port_behind {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} { set next [[$inst findITerm A] getNet] }
    }
    set net $next
  }
  return ""
}

# Units of a chain segment: a flop, or a synchronizer's two stages, which
# the stitch put next to each other.
proc segment_units {flops} {
  set units {}
  for {set i 0} {$i < [llength $flops]} {incr i} {
    set inst [lindex $flops $i]
    if {[port_behind [[$inst findITerm D] getNet]] in {rst_n fab_rst_n}} {
      lappend units [list $inst [lindex $flops [expr {$i + 1}]]]
      incr i
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Orders the units of a segment: leaf nets in falling order of their
# earliest arrival, bucketed to 3 ps and then west to east in bands, and
# each leaf's flops in rows, alternating direction.
proc order_units {units} {
  set band [expr {round(4 * 0.27 * $::reorder_dbu)}]
  set leaves {}
  foreach unit $units {
    set first [lindex $unit 0]
    set clock_pin [$first findITerm CLK]
    set leaf [[$clock_pin getNet] getName]
    dict lappend leaves $leaf $unit
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set latest -1e9
    set sum_x 0
    set sum_y 0
    foreach unit $members {
      set inst [lindex $unit 0]
      set name "[$inst getName]/CLK"
      set latest [expr {max($latest, [get_property [get_pins $name] arrival_min_rise])}]
      lassign [inst_centre $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set bucket [expr {int(floor($latest / 3.0))}]
    lappend keyed [list [expr {-$bucket}] [expr {$sum_y / $count / (4 * $band)}] [expr {$sum_x / $count}] $leaf]
  }
  set result {}
  set flip 0
  foreach item [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keyed]]] {
    set rows {}
    foreach unit [dict get $leaves [lindex $item 3]] {
      lassign [inst_centre [lindex $unit 0]] x y
      lappend rows [list [expr {$y / $band}] [expr {$flip ? -$x : $x}] $unit]
    }
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend result [lindex $row 2]
    }
    set flip [expr {!$flip}]
  }
  return $result
}

set reorder_report [open $results/scan_chains.tsv w]
puts $reorder_report "chain\tlength\tfirst\tlast\tlockup"
for {set chain 0} {$chain < 16} {incr chain} {
  # walk the chain as stitched
  set port "scan_out\[$chain\]"
  lassign [next_scan [[$reorder_block findBTerm "scan_in\[$chain\]"] getNet] $port] kind load
  if {$kind ne "input"} { error "chain $chain has no flop" }
  set chain_input [$load getNet]
  set segments {{}}
  set lockup NULL
  while 1 {
    set inst [$load getInst]
    if {[string match scan_lockup_* [$inst getName]]} {
      set lockup $inst
      lappend segments {}
      set net [[$inst findITerm Q] getNet]
    } else {
      lset segments end [concat [lindex $segments end] [list $inst]]
      set net [[$inst findITerm QN] getNet]
    }
    lassign [next_scan $net $port] kind load
    if {$kind eq "output"} break
  }
  set chain_output [tail_input $port]

  # order each segment and stitch again
  set order {}
  foreach segment $segments {
    set units [order_units [segment_units $segment]]
    set flat {}
    foreach unit $units { lappend flat {*}$unit }
    lappend order $flat
  }
  set link $chain_input
  foreach segment $order index [lsearch -all $order *] {
    if {$index > 0} {
      # the latch sits beside the last flop of the fabric segment, on its leaf
      set previous [lindex $order 0 end]
      lassign [inst_centre $previous] x y
      $lockup setLocation $x $y
      disconnect_scan [$lockup findITerm D] $link
      [$lockup findITerm D] connect $link
      [$lockup findITerm CLK] disconnect
      [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [[$lockup findITerm Q] getNet]
    }
    foreach inst $segment {
      set scan_input [$inst findITerm SI]
      disconnect_scan $scan_input $link
      $scan_input connect $link
      set link [[$inst findITerm QN] getNet]
    }
  }
  set last [lindex $order end end]
  lassign [inst_centre $last] x y
  [$chain_output getInst] setLocation $x $y
  disconnect_scan $chain_output $link
  $chain_output connect $link
  lappend reorder_moved "[[$chain_output getInst] getName]/A"

  set members [concat {*}$order]
  puts $reorder_report "$chain\t[llength $members]\t[[lindex $members 0] getName]\t[$last getName]\t[expr {$lockup eq "NULL" ? "-" : [$lockup getName]}]"
}
close $reorder_report

set changed 0
dict for {pin net} [pin_nets] {
  if {![dict exists $reorder_before $pin] || [dict get $reorder_before $pin] eq $net} continue
  if {[string match */SI $pin] || [string match scan_lockup_* $pin] || $pin in $reorder_moved} continue
  puts "scan reorder: $pin moved from [dict get $reorder_before $pin] to $net"
  incr changed
}
# A moved tail must lead to its port and nowhere else.
foreach pin $reorder_moved {
  set inst [$reorder_block findInst [file dirname $pin]]
  set net [[$inst findITerm Y] getNet]
  while 1 {
    set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength [$net getBTerms]] == 1 && ![llength $sinks]} break
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
      puts "scan reorder: the tail at $pin also drives other logic on net [$net getName]"
      incr changed
      break
    }
    set net [[[lindex $sinks 0] getInst] findITerm Y]
    if {$net eq "NULL" || [$net getNet] eq "NULL"} {
      puts "scan reorder: the tail at $pin ends in a cell without output"
      incr changed
      break
    }
    set net [$net getNet]
  }
}
if {$changed} {
  error "the scan reorder moved $changed functional pins"
}
puts "scan reorder: $reorder_removed buffers on old scan links removed"
