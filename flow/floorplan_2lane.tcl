# Floorplan of the two-lane derivative: die, rows, bank row, pins and taps

source flow/setup.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $top
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# cell and bank area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core and die
# The core holds the synthesized cells and the banks at 50% utilization, and
# the die is 3:2 with its long side east-west. The margin between die and core
# is a whole number of rows and sites, so that rows, rails and tracks stay in
# step with the die origin.
set site_width 0.054
set row_height 0.27
set margin 2.16
set utilization 0.50
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set rows [expr {round(sqrt($core_area / 1.5) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set sites [expr {round((1.5 * ($core_height + 2.0 * $margin) - 2.0 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# bank row
# Six facing pairs across the middle of the core: the west bank of a pair is
# mirrored (MY) so that both banks' pins face an 8 um channel. Lanes take the
# banks in order from west to east, six each, so lane 0 has pairs 0 to 2.
set bank_width 16.72
set bank_height 84.0
set channel 8.0
set pair_width [expr {2.0 * $bank_width + $channel}]
set row_width [expr {6.0 * $pair_width}]
set end_room 4.0
if {$core_width < $row_width + 2.0 * $end_room} {
  error "core of [format %.2f $core_width] um leaves no room for the L2 stages beside the bank row of $row_width um"
}
# Banks sit on a 2.16 um grid in y (rows and M4 tracks both) and 0.432 um in x
# (sites and M5 tracks).
set row_x [expr {$margin + floor(($core_width - $row_width) / 2.0 / 0.432) * 0.432}]
set row_y [expr {$margin + round(($core_height - $bank_height) / 2.0 / 2.16) * 2.16}]
set halo 1.0

set lane_span {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  set name [$inst getName]
  if {![regexp {g_lane\\?\[(\d+)\\?\].*g_bank\\?\[(\d+)\\?\]} $name -> lane bank]} {
    error "bank $name has no lane and bank in its name"
  }
  set index [expr {6 * $lane + $bank}]
  set pair [expr {$index / 2}]
  set x [expr {$row_x + $pair * $pair_width}]
  set orientation MY
  if {$index % 2} {
    set x [expr {$x + $bank_width + $channel}]
    set orientation R0
  }
  $inst setOrient $orientation
  $inst setLocation [um $x] [um $row_y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [um $halo] [um $halo] [um $halo] [um $halo]
  dict lappend lane_span $lane $x [expr {$x + $bank_width}]
}
if {[dict size $lane_span] != 2} {
  error "found banks of [dict size $lane_span] lanes, expected 2"
}

# pins
# Each edge is a list of slots on its layer's tracks. A pin takes the free
# slot nearest the place that the data flow asks for.
proc edge_slots {first last pitch} {
  set slots {}
  for {set position $first} {$position <= $last} {set position [expr {$position + $pitch}]} {
    lappend slots [format %.3f $position]
  }
  return $slots
}

proc take_slot {edge want} {
  upvar #0 free_$edge free
  set best -1
  set distance 1e9
  set index 0
  foreach slot $free {
    if {abs($slot - $want) < $distance} {
      set distance [expr {abs($slot - $want)}]
      set best $index
    }
    incr index
  }
  if {$best < 0} { error "no free pin slot left on the $edge edge" }
  set slot [lindex $free $best]
  set free [lreplace $free $best $best]
  return $slot
}

proc bits {port width} {
  if {$width == 1} { return [list $port] }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$port\[$bit\]" }
  return $names
}

proc pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# North and south pins use M7, whose tracks no strap takes; three tracks a slot.
set north_y $die_height
set south_y 0.0
set centre_x [expr {$die_width / 2.0}]
set free_north [edge_slots [expr {$margin + 0.016 + 0.064 * 10}] [expr {$margin + $core_width - 1.0}] 0.192]
set free_south $free_north

proc lane_spread {edge names lane layer y} {
  set span [lsort -real [dict get $::lane_span $lane]]
  set west [lindex $span 0]
  set east [lindex $span end]
  set step [expr {($east - $west) / [llength $names]}]
  set index 0
  foreach name $names {
    pin $name $layer [take_slot $edge [expr {$west + ($index + 0.5) * $step}]] $y
    incr index
  }
}

proc centre_group {edge names layer y} {
  set count [llength $names]
  set index 0
  foreach name $names {
    pin $name $layer [take_slot $edge [expr {$::centre_x + ($index - $count / 2.0) * 0.192}]] $y
    incr index
  }
}

# north: each lane's coverage above it, then clocks, resets and scan enable
# at the centre with the rasterizer controls and depth plane around them.
# Coverage goes first because its slots are bound to a lane. Lane l takes
# tiles l and l + 2.
proc lane_cover {port lane} {
  set names {}
  foreach tile [list $lane [expr {$lane + 2}]] {
    for {set bit 0} {$bit < 64} {incr bit} { lappend names "$port\[[expr {64 * $tile + $bit}]\]" }
  }
  return $names
}
for {set lane 0} {$lane < 2} {incr lane} {
  lane_spread north [lane_cover ras_cover $lane] $lane M7 $north_y
}
centre_group north {clk rst_n fab_clk fab_rst_n scan_en} M7 $north_y
set ras_control [concat ras_valid ras_ready [bits ras_kind 2] [bits ras_tag 12] [bits ras_x 5] [bits ras_y 5] \
  [bits ras_z0 32] [bits ras_dzdx 32] [bits ras_dzdy 32]]
centre_group north $ras_control M7 $north_y

# south: each lane's surviving coverage below it, result controls at the centre
for {set lane 0} {$lane < 2} {incr lane} {
  lane_spread south [lane_cover res_cover $lane] $lane M7 $south_y
}
set res_control [concat res_valid res_ready [bits res_tag 12] [bits res_x 5] [bits res_y 5]]
centre_group south $res_control M7 $south_y

# L2 corridor
# l2_in on the west edge and l2_out on the east edge share each height, on
# every other M6 track over the bank row, clear of the M8 straps.
set keep_clear {}
set clearance 0.25
for {set strap [expr {$margin + $grid_m8_offset}]} {$strap < $margin + $core_height} {set strap [expr {$strap + $grid_m8_pitch}]} {
  foreach low [list $strap [expr {$strap + $grid_m8_width + $grid_m8_spacing}]] {
    lappend keep_clear [expr {$low - $clearance}] [expr {$low + $grid_m8_width + $clearance}]
  }
}
set heights {}
set band_low [expr {$row_y - 3.0}]
set band_high [expr {$row_y + $bank_height + 3.0}]
for {set track [expr {int(ceil(($band_low - 0.016) / 0.128))}]} {0.016 + 0.128 * $track <= $band_high} {incr track} {
  set y [expr {0.016 + 0.128 * $track}]
  set clear 1
  foreach {low high} $keep_clear {
    if {$y >= $low && $y <= $high} { set clear 0 }
  }
  if {$clear} { lappend heights [format %.3f $y] }
}
set l2_west [concat l2_in_valid [bits l2_in_data 552]]
set l2_east [concat l2_out_valid [bits l2_out_data 552]]
set spare [expr {[llength $heights] - [llength $l2_west]}]
if {$spare < 0} {
  error "the bank row band holds [llength $heights] L2 tracks, [llength $l2_west] needed"
}
set heights [lrange $heights [expr {$spare / 2}] [expr {$spare / 2 + [llength $l2_west] - 1}]]

set order [open $results/l2_pin_order.tsv w]
puts $order "# L2 pin order, written by flow/floorplan.tcl"
puts $order "bit\twest_port\teast_port\tlayer\ty_um"
foreach west $l2_west east $l2_east y $heights {
  pin $west M6 0.0 $y
  pin $east M6 $die_width $y
  set bit valid
  regexp {\[(\d+)\]} $west -> bit
  puts $order "$bit\t$west\t$east\tM6\t$y"
}
close $order

# scan: inputs on the west edge and outputs on the east edge, in the south band
for {set chain 0} {$chain < 16} {incr chain} {
  set y [expr {$margin + 4.0 + 2.4 * $chain}]
  pin "scan_in\[$chain\]" M4 0.0 $y
  pin "scan_out\[$chain\]" M4 $die_width $y
}

# taps
# The halo cuts the rows around each bank as a keep-out.
tapcell -distance 20 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

# figures
set report [open $results/floorplan.tsv w]
puts $report "figure\tvalue"
puts $report [format "die_um\t%.3f x %.3f" $die_width $die_height]
puts $report [format "core_um\t%.3f x %.3f" $core_width $core_height]
puts $report [format "cell_area_um2\t%.1f" $cell_area]
puts $report [format "macro_area_um2\t%.1f" $macro_area]
puts $report [format "utilization\t%.4f" [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bank_row_um\t%.3f %.3f %.3f %.3f" $row_x $row_y [expr {$row_x + $row_width}] [expr {$row_y + $bank_height}]]
close $report

save_stage 2_1_floorplan
