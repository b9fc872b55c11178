# Views of the routed block for the top: the abstract, or one corner's parasitics and timing model

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set top apatite_hiz
set_thread_count $::env(HANDOFF_THREADS)

# abstract
# Each layer that the block uses is blocked over its whole area. The grid
# reaches M9, so the top routes around the block, not across it.
if {$view eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
  exit
}

# One corner's libraries only. With several corners loaded, every view takes
# the slow corner's clock-to-output, which hides hold misses at the top. The
# banks have one view for all corners.
# A kit update brings its own cell libraries and extraction rules.
set lib_dir $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  set lib_dir $::env(HANDOFF_KIT)/lib
  set rules $::env(HANDOFF_KIT)/rcx_patterns.rules
}
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${view}_nldm_220123.lib
  foreach group [list INVBUF_${vt}_${view}_nldm_220122 SIMPLE_${vt}_${view}_nldm_211120 \
                   AO_${vt}_${view}_nldm_211120 OA_${vt}_${view}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/6_final.odb

# parasitics
set spef $handoff/${top}_$view.spef
extract_parasitics -ext_model_file $rules
write_spef $spef
read_spef $spef
report_parasitic_annotation

# functional constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc,
# and the top then counts its own driver again. We therefore drop the
# set_driving_cell lines at run time and keep the rest of the SDC as it is.
set source [open $::env(SDC_FILE)]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[string match *set_driving_cell* [join $kept]]} {
  error "a set_driving_cell in $::env(SDC_FILE) is not on a line of its own"
}
set sdc $results/handoff_func_$view.sdc
set derived [open $sdc w]
puts $derived [join $kept \n]
close $derived

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "%s: setup %.1f hold %.1f" $view [worst_slack -max] [worst_slack -min]]

# timing model
write_timing_model -library_name ${top}_$view -cell_name $top $handoff/${top}_$view.lib
