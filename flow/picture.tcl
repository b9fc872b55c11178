# Layout picture of a stage's DEF (openroad, offscreen)

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# The supply straps and pins would hide the cells.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  foreach bterm [$net getBTerms] { odb::dbBTerm_destroy $bterm }
}

save_image -resolution 0.3 $::env(PICTURE_PNG)
