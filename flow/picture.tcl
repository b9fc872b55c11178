# Layout picture of a stage's DEF (openroad, offscreen)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# The supply straps and pins would hide the cells.
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
}

# spare clusters, by the prefix spare_
set dbu [$block getDbUnitsPerMicron]
set clusters {}
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  set box [$inst getBBox]
  dict lappend clusters [string range $name 0 [string last _ $name]] \
    [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  incr spares
}

# The spare cells are a few sites wide and vanish under the routing, so each
# cluster also gets a white mark at its centre, and the legend goes below the die.
if {$spares == 0} {
  save_image -resolution 0.3 $::env(PICTURE_PNG)
} else {
  set die [$block getDieArea]
  set left [expr {[$die xMin] / double($dbu)}]
  set bottom [expr {[$die yMin] / double($dbu)}]
  set right [expr {[$die xMax] / double($dbu)}]
  set top [expr {[$die yMax] / double($dbu)}]
  puts "picture: [dict size $clusters] spare clusters, $spares spare cells"
  gui::show {
    select -type Inst -name spare_* -highlight 1
    dict for {cluster points} $clusters {
      set x 0
      set y 0
      foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
      }
      add_label -position [list $x $y] -anchor "center" -color "#ffffff" -size 16 "\u25a0"
    }
    set legend [list [expr {$left + 20}] [expr {$bottom - 8}]]
    add_label -position $legend -anchor "left center" -color "#ffffff" -size 14 \
      "\u25a0 [dict size $clusters] spare clusters, $spares cells named spare_* (cells highlighted in yellow)"
    save_image -area [list [expr {$left - 5}] [expr {$bottom - 20}] [expr {$right + 5}] [expr {$top + 7}]] \
      -resolution 0.3 $::env(PICTURE_PNG)
  } false
}
