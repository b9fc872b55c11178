# Scan stitch by location after the first global placement

source flow/setup.tcl
load_stage 3_1_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The driver of a net as {port NAME} or {pin ITERM}
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list pin $iterm] }
  }
  return {none {}}
}

# Walks back from a net through buffers, inverters and clock gates to the
# first other driver: a port name, or the instance that drives it.
proc source_of {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind from
    if {$kind eq "none"} { return NULL }
    if {$kind eq "port"} { return $from }
    set inst [$from getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^ICG} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $inst
    }
  }
  return NULL
}

proc new_net {name} { odb::dbNet_create $::block $name }

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops by domain
set flops {fab_clk {} clk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [source_of [[$inst findITerm CLK] getNet]]
  if {$root ni {clk fab_clk}} {
    error "scan flop [$inst getName] is clocked from $root, not from clk or fab_clk"
  }
  dict lappend flops $root $inst
}

# Each synchronizer's second stage follows its first in the chain, so that
# the first stage feeds nothing but the second and never ends a chain.
set follower {}
foreach domain {fab_clk clk} {
  foreach inst [dict get $flops $domain] {
    set from [source_of [[$inst findITerm D] getNet]]
    if {$from in {rst_n fab_rst_n}} {
      set second {}
      foreach load [[[$inst findITerm QN] getNet] getITerms] {
        set reader [$load getInst]
        if {$reader eq $inst} continue
        set master [[$reader getMaster] getName]
        if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
          lappend second $reader
        } elseif {[regexp {^(BUF|INV)} $master]} {
          foreach next [[[$reader findITerm Y] getNet] getITerms] {
            if {[string match SDFH* [[[$next getInst] getMaster] getName]] && [[$next getMTerm] getName] eq "D"} {
              lappend second [$next getInst]
            }
          }
        }
      }
      if {[llength $second] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $second] flops"
      }
      dict set follower $inst [lindex $second 0]
    }
  }
}

# Flops are taken in stripes of 16 rows, west to east and back, so that each
# chain is a compact band. The fabric flops come first, the west stage before
# the east stage, and the raster flops follow from the east end, so that only
# one chain passes from one clock to the other.
set stripe [expr {round(16 * 0.27 * $dbu)}]
proc serpentine {insts from_east downward} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set band [expr {$y / $::stripe}]
    if {$downward} { set band [expr {-$band}] }
    lappend keyed [list $band $x $inst]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set result {}
  set group {}
  set flip $from_east
  set current [lindex $order 0 0]
  foreach item $order {
    if {[lindex $item 0] != $current} {
      if {$flip} { set group [lreverse $group] }
      lappend result {*}$group
      set group {}
      set flip [expr {!$flip}]
      set current [lindex $item 0]
    }
    lappend group [lindex $item 2]
  }
  if {$flip} { set group [lreverse $group] }
  lappend result {*}$group
  return $result
}

set centre_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set west {}
set east {}
foreach inst [dict get $flops fab_clk] {
  if {[lindex [centre $inst] 0] < $centre_x} { lappend west $inst } else { lappend east $inst }
}
set fabric [concat [serpentine $west 0 0] [serpentine $east 0 1]]
set raster [serpentine [dict get $flops clk] 1 0]

set order {}
set seconds [dict values $follower]
foreach inst [concat $fabric $raster] {
  if {$inst in $seconds} continue
  lappend order $inst
  if {[dict exists $follower $inst]} { lappend order [dict get $follower $inst] }
}
set fabric_count [llength [dict get $flops fab_clk]]

# chain lengths within one flop of each other
set total [llength $order]
set base [expr {$total / $chains}]
set longer [expr {$total % $chains}]
set starts {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend starts $start
  incr start [expr {$base + ($chain < $longer)}]
}
lappend starts $total
for {set chain 1} {$chain < $chains} {incr chain} {
  set at [lindex $starts $chain]
  set last [lindex $order [expr {$at - 1}]]
  if {[dict exists $follower $last]} {
    # move the pair one place back so that the chain does not end on it
    set order [lreplace $order [expr {$at - 2}] $at $last [lindex $order $at] [lindex $order [expr {$at - 2}]]]
  }
}

set fabric_set [dict get $flops fab_clk]
if {[lindex $order [expr {$fabric_count - 1}]] ni $fabric_set || [lindex $order $fabric_count] in $fabric_set} {
  error "the fabric flops do not end at place $fabric_count of the scan order"
}

# stitch
set report [open $results/scan_chains.tsv w]
puts $report "chain\tlength\tfirst\tlast\tlockup"
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set first_index [lindex $starts $chain]
  set end_index [lindex $starts [expr {$chain + 1}]]
  set members [lrange $order $first_index [expr {$end_index - 1}]]

  # scan_in: a buffer at the port
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {$port_net eq "NULL"} {
    set port_net [new_net "scan_in\[$chain\]"]
    $port connect $port_net
  }
  set px [[$port getBBox] xMin]
  set py [[$port getBBox] yMin]
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_in_buffer_$chain [expr {$px + 2 * $dbu}] $py]
  [$buffer findITerm A] connect $port_net
  set link [new_net scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $link

  set lockup -
  set index $first_index
  set previous NULL
  foreach inst $members {
    if {$previous ne "NULL" && $index == $fabric_count} {
      # lockup latch: opens while the fabric clock is low, so the raster
      # flop behind it sees the bit half a cycle later
      lassign [centre $previous] x y
      set latch [new_cell DLLx1_ASAP7_75t_L scan_lockup_$chain $x $y]
      [$latch findITerm D] connect $link
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set link [new_net scan_chain_${chain}_lockup]
      [$latch findITerm Q] connect $link
      set lockup [$latch getName]
      incr lockups
    }
    [$inst findITerm SI] connect $link
    set link [[$inst findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [new_net scan_chain_${chain}_link_[expr {$index - $first_index}]]
      [$inst findITerm QN] connect $link
    }
    set previous $inst
    incr index
  }

  # scan_out: a buffer beside the last flop keeps the long wire off its
  # functional net, and a buffer at the port drives the pin. Synthesis tied
  # the port low, through a buffer of its own or straight from a tie cell.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set port_buffer NULL
  lassign [driver $port_net] kind from
  if {$kind eq "pin"} {
    set inst [$from getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set port_buffer $inst
      set tie_net [[$inst findITerm A] getNet]
      [$inst findITerm A] disconnect
    } else {
      set tie_net $port_net
      $from disconnect
    }
    lassign [driver $tie_net] kind tie
    if {$kind ne "pin" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is not tied off by synthesis"
    }
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$tie getInst]
      if {$tie_net ne $port_net} { odb::dbNet_destroy $tie_net }
    }
  }
  lassign [centre $previous] x y
  set buffer [new_cell BUFx2_ASAP7_75t_R scan_out_driver_$chain $x $y]
  [$buffer findITerm A] connect $link
  set link [new_net scan_chain_${chain}_out]
  [$buffer findITerm Y] connect $link
  if {$port_buffer eq "NULL"} {
    set px [[$port getBBox] xMin]
    set py [[$port getBBox] yMin]
    set port_buffer [new_cell BUFx2_ASAP7_75t_R scan_out_buffer_$chain [expr {$px - 4 * $dbu}] $py]
    [$port_buffer findITerm Y] connect $port_net
  }
  [$port_buffer findITerm A] connect $link

  puts $report "$chain\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]\t$lockup"
}
close $report
if {$lockups != 1} {
  error "the chains cross from fab_clk to clk $lockups times, expected once"
}

# scan_en tree
# Global placement may have buffered scan_en already. That tree is taken down
# and built again by place: a leaf buffer drives up to 24 scan enables and each
# level above up to 12 buffers, all at the middle of their loads. The tree is
# then left alone by later repairs.
set scan_enable [[$block findBTerm scan_en] getNet]
$scan_enable setDoNotTouch 0
set loads {}
set old_cells {}
set queue [list $scan_enable 0]
while {[llength $queue]} {
  set queue [lassign $queue net inverted]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      lappend old_cells $inst
      lappend queue [[$inst findITerm Y] getNet] [expr {$inverted ^ [string match INV* $master]}]
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads [list $iterm {*}[centre $inst]]
    }
  }
}
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

set level 0
set fanout 24
set size BUFx4_ASAP7_75t_R
set tree {}
while {[llength $loads] > 12} {
  set keyed {}
  foreach load $loads {
    lassign $load iterm x y
    set band [expr {$y / (4 * $stripe)}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $load]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set next {}
  for {set group 0} {$group * $fanout < [llength $sorted]} {incr group} {
    set members [lrange $sorted [expr {$group * $fanout}] [expr {($group + 1) * $fanout - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $member 2] iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set name scan_en_tree_${level}_$group
    set buffer [new_cell $size $name [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set net [new_net ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 2 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend tree $buffer $net
    lappend next [list [$buffer findITerm A] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  }
  set loads $next
  incr level
  set fanout 12
  set size BUFx8_ASAP7_75t_R
}
set port [$block findBTerm scan_en]
set root [new_cell BUFx12f_ASAP7_75t_R scan_en_root [[$port getBBox] xMin] [expr {[[$port getBBox] yMin] - 4 * $dbu}]]
[$root findITerm A] connect $scan_enable
set trunk [new_net scan_en_trunk]
[$root findITerm Y] connect $trunk
foreach load $loads {
  set iterm [lindex $load 0]
  $iterm disconnect
  $iterm connect $trunk
}
lappend tree $root $trunk
foreach object $tree { $object setDoNotTouch 1 }

set report [open $results/scan_enable.tsv w]
puts $report "figure\tvalue"
puts $report "buffers\t[expr {[llength $tree] / 2}]"
puts $report "levels\t[expr {$level + 1}]"
puts $report "replaced_cells\t[llength $old_cells]"
close $report

connect_supplies
save_stage 3_2_scan_stitch
