# Spare cells after the scan stitch, in clusters over each unit's logic
#
# A cluster holds one cell of each kind below. The cluster's own TIELO holds
# every input low through the net <cluster>_tied_low, and the outputs stay
# open, so a later metal-only change can cut a tie and wire the cell in. Each
# unit gets clusters in proportion to its cells, placed at the centres of a
# k-means split of the unit's cells, and detailed placement legalizes them
# with the rest. The spares are dont_touch, so repair never sizes, buffers or
# removes them, and they join no scan chain.

source flow/setup.tcl
load_stage 3_2_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cluster mix
# ASAP7 has no MUX2: an AO22 and an INV of the cluster make one.
set mix {
  nand2 NAND2x1_ASAP7_75t_L
  nor2  NOR2x1_ASAP7_75t_L
  and2  AND2x2_ASAP7_75t_L
  or2   OR2x2_ASAP7_75t_L
  ao21  AO21x1_ASAP7_75t_L
  oa21  OA21x2_ASAP7_75t_L
  ao22  AO22x1_ASAP7_75t_L
  xor2  XOR2x1_ASAP7_75t_L
  xnor2 XNOR2x1_ASAP7_75t_L
  inv1  INVx1_ASAP7_75t_L
  inv3  INVx3_ASAP7_75t_L
  buf2  BUFx2_ASAP7_75t_L
  buf4  BUFx4_ASAP7_75t_L
  flop  SDFHx1_ASAP7_75t_L
  high  TIEHIx1_ASAP7_75t_L
}
set holding_tie TIELOx1_ASAP7_75t_L
set clusters [expr {int($::env(SPARE_CLUSTERS))}]

# units and their cells
set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.} [string map {\\ {}} [$inst getName]] -> lane]} {
    if {$lane ni $lanes} { lappend lanes $lane }
  }
}
set units {u_input u_bound}
foreach lane [lsort -integer $lanes] { lappend units "g_lane\[$lane\].u_lane" }
lappend units u_output u_l2_pipe
set unit_cells {}
foreach unit $units { dict set unit_cells $unit {} }
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [$inst isBlock]} continue
  set name [string map {\\ {}} [$inst getName]]
  foreach unit $units {
    if {[string first "${unit}." $name] == 0} {
      set box [$inst getBBox]
      dict lappend unit_cells $unit [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      break
    }
  }
}

# clusters per unit, by largest remainder, at least one each
set total 0
foreach unit $units { incr total [llength [dict get $unit_cells $unit]] }
set given 0
set remainders {}
foreach unit $units {
  set share [expr {double($clusters - [llength $units]) * [llength [dict get $unit_cells $unit]] / $total}]
  dict set count $unit [expr {1 + int($share)}]
  incr given [expr {1 + int($share)}]
  lappend remainders [list $unit [expr {$share - int($share)}]]
}
foreach item [lsort -real -decreasing -index 1 $remainders] {
  if {$given >= $clusters} break
  dict incr count [lindex $item 0]
  incr given
}

# k-means centres of a unit's cells, started from cells evenly spaced in x
proc centres {points k} {
  set sorted [lsort -integer -index 0 $points]
  set n [llength $sorted]
  set seeds {}
  for {set i 0} {$i < $k} {incr i} {
    lappend seeds [lindex $sorted [expr {int(($i + 0.5) * $n / $k)}]]
  }
  for {set round 0} {$round < 20} {incr round} {
    set sums {}
    for {set i 0} {$i < $k} {incr i} { lappend sums {0 0 0} }
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance -1
      set i 0
      foreach seed $seeds {
        set distance [expr {abs($x - [lindex $seed 0]) + abs($y - [lindex $seed 1])}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $i
          set best_distance $distance
        }
        incr i
      }
      lassign [lindex $sums $best] sx sy sn
      lset sums $best [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$sn + 1}]]
    }
    set next {}
    foreach sum $sums seed $seeds {
      lassign $sum sx sy sn
      if {$sn == 0} { lappend next $seed } else { lappend next [list [expr {$sx / $sn}] [expr {$sy / $sn}]] }
    }
    set seeds $next
  }
  return $seeds
}

proc new_cell {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# insertion
# The cells of a cluster start in a short row at its centre; legalization
# spreads them over the nearest free sites.
set spares {}
set tie_nets {}
set site_width [expr {round(0.054 * $dbu)}]
foreach unit $units {
  set label [string map {g_lane\[ lane .u_lane {} \] {} u_ {}} $unit]
  set index 0
  foreach centre [centres [dict get $unit_cells $unit] [dict get $count $unit]] {
    lassign $centre x y
    set prefix spare_${label}_$index
    set low [new_cell $holding_tie ${prefix}_low [expr {$x - 8 * $site_width}] $y]
    set low_net [odb::dbNet_create $block ${prefix}_tied_low]
    [$low findITerm L] connect $low_net
    lappend tie_nets $low_net
    lappend spares $low
    set offset 0
    foreach {kind master} $mix {
      set inst [new_cell $master ${prefix}_$kind [expr {$x + $offset}] $y]
      incr offset [expr {[[$inst getMaster] getWidth] + $site_width}]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { $iterm connect $low_net }
      }
      lappend spares $inst
    }
    incr index
  }
  puts [format "spares: %-18s %6d cells, %2d clusters" $unit [llength [dict get $unit_cells $unit]] [dict get $count $unit]]
}
connect_supplies

foreach inst $spares { $inst setDoNotTouch 1 }
foreach net $tie_nets { $net setDoNotTouch 1 }
puts "spares: [llength $spares] cells in $clusters clusters of [expr {[llength $mix] / 2 + 1}]"

save_stage 3_2_spares
