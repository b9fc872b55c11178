# Fast corner and scan shift mode beside the slow functional timing of setup.tcl

foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
  foreach group {INVBUF_${vt}_FF_nldm_220122 SIMPLE_${vt}_FF_nldm_211120 AO_${vt}_FF_nldm_211120 OA_${vt}_FF_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}

# Each mode is timed at both corners, so that repair sees hold at FF and the
# shift paths too. The banks have one view for both corners.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SHIFT_SDC_FILE)
}

proc define_scenes {} {
  set slow [list fakeram_256x128 {*}[lmap library [get_libs *_SS_*] {get_name $library}]]
  set fast [list fakeram_256x128 {*}[lmap library [get_libs *_FF_*] {get_name $library}]]
  define_scene slow -mode func -liberty $slow
  define_scene fast -mode func -liberty $fast
  define_scene slow_shift -mode shift -liberty $slow
  define_scene fast_shift -mode shift -liberty $fast
  set_scene slow
}

proc load_scenes {name} {
  read_db $::results/$name.odb
  read_constraints
  define_scenes
  source $::rc_script
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use $::dont_use
}

# worst setup and hold slack of each scene, in ps
proc report_scenes {stage} {
  foreach scene {slow fast slow_shift fast_shift} {
    puts [format "%s %s: setup %.1f tns %.1f hold %.1f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] [worst_slack -min -scene $scene]]
  }
  foreach clock {clk fab_clk} {
    set path [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1 -scenes slow] 0]
    puts [format "%s %s: setup %.1f" $stage $clock [get_property $path slack]]
  }
}
