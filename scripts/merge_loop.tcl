# Worst setup path into the merge loop's W registers, at SS in functional mode

set platform $::env(PLATFORM_DIR)
set libraries $::env(LOOP_LIB_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
foreach vt {LVT RVT SLVT} {
  read_liberty $libraries/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group [list INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120] {
    read_liberty $libraries/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_db $::env(LOOP_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Sign-off's SPEF where the database has one, else the kit's extraction rules.
if {$::env(LOOP_SPEF) ne ""} {
  read_spef $::env(LOOP_SPEF)
  set wires "sign-off's extraction"
} else {
  # The timer takes the extracted wires only through a SPEF.
  extract_parasitics -ext_model_file $::env(LOOP_RULES)
  write_spef [file rootname $::env(LOOP_REPORT)].spef
  read_spef [file rootname $::env(LOOP_REPORT)].spef
  set wires "extraction with [file tail $::env(LOOP_RULES)]"
}

set loop [get_pins {*u_merge.w_record*/D *u_merge.w_from*/D}]
if {[llength $loop] != 560} {
  error "[llength $loop] W register inputs found, 560 expected"
}
set path [lindex [find_timing_paths -to $loop -path_delay max -group_path_count 1] 0]
puts [format "merge loop, %s, %s: setup %.1f ps from %s to %s" $::env(LOOP_NAME) $wires [get_property $path slack] \
  [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
report_checks -to $loop -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
  > $::env(LOOP_REPORT)
