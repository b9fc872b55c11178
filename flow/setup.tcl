# Libraries, views, corner and wire values shared by every stage

set platform $::env(PLATFORM_DIR)
set top apatite_hiz
set results $::env(RESULTS_DIR)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# The kit's cell libraries, layer RC and extraction rules, or those of a kit
# release that the flow is given (FLOW_KIT): its Liberty, its set_layer_rc
# script, its extraction rules, which every script that extracts a build of
# the flow reads from rcx_rules, and its banned cells, which every stage
# leaves unused.
set lib_dir $platform/lib/NLDM
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set banned {}
if {[info exists ::env(FLOW_KIT)] && $::env(FLOW_KIT) ne ""} {
  set lib_dir $::env(FLOW_KIT)/lib
  set rc_script $::env(FLOW_KIT)/setRC.tcl
  set rcx_rules $::env(FLOW_KIT)/rcx_patterns.rules
  set channel [open $::env(FLOW_KIT)/replacements.tsv]
  foreach line [split [read $channel] \n] {
    if {[llength $line] == 2} { lappend banned [lindex $line 0] }
  }
  close $channel
  if {$banned eq {}} { error "no banned cells in $::env(FLOW_KIT)/replacements.tsv" }
  puts "kit release $::env(FLOW_KIT): [llength $banned] banned cells"
}

# slow corner
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[subst $group].lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

proc load_stage {name} {
  read_db $::results/$name.odb
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  # The platform estimates clock wires at 51 ohm/um; the tree is built on M5.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use $::dont_use
}

proc save_stage {name} {
  write_db $::results/$name.odb
  write_def $::results/$name.def
}

# Flops stay DFFHQN/SDFH, latches come only from the scan stitch, and clock
# gates only from the RTL. The weak hold buffers are left to hold repair,
# since placement's rebuffering put them on late nets.
set dont_use {
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLL* SDFL* ICG* HB*
}
lappend dont_use {*}$banned

# Power grid pitches that the pin plan must also know: the L2 corridor on M6
# keeps clear of the M8 straps, under which the grid stacks vias through M6.
set grid_m8_width 0.544
set grid_m8_spacing 4.856
set grid_m8_pitch 10.8
set grid_m8_offset 2.7

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}
