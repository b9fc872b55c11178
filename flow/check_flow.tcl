# Flow checks on the placed design in one mode: constraints, macros, supplies

source flow/setup.tcl
read_db $results/3_3_place.odb
source $rc_script
set mode $::env(CHECK_MODE)

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# constraints: every name matches, every end is constrained
with_output_to_variable messages { read_sdc $::env(SDC_FILE) }
foreach line [split $messages \n] {
  if {[regexp {WARNING|ERROR} $line]} { fail "$mode constraints: $line" }
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[regexp {There are (\d+) unconstrained endpoints} $unconstrained -> count]} {
  fail "$mode constraints: $count unconstrained endpoints, such as [lrange [regexp -all -inline {\n\s+(\S+)} $unconstrained] 1 1]"
}

# macros: placed, fixed, in R0 or MY, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
  if {[$inst getOrient] ni {R0 MY}} { fail "macro $name is in [$inst getOrient], not R0 or MY" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      fail "macro $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
if {[llength $boxes] != 60} { fail "found [expr {[llength $boxes] / 5}] banks, expected 12" }

# supplies: every supply pin on VDD or VSS, and both grids joined
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} {
      if {$loose < 5} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $want" }
      incr loose
    }
  }
}
if {$loose} { fail "$loose supply pins are not on their net" }
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} { fail "grid $net: $message" }
}

# legal placement
if {[catch {check_placement} message]} { fail "placement: $message" }

set report [open $results/check_flow_$mode.tsv w]
puts $report "check\tresult"
puts $report "failures\t[llength $failures]"
foreach failure $failures { puts $report "fail\t$failure" }
close $report
if {[llength $failures]} {
  error "[llength $failures] flow checks failed in $mode mode"
}
puts "flow checks passed in $mode mode"
