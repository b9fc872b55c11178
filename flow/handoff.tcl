# Views of the routed block for the top: abstract, parasitics, constraints and timing models

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)
set top apatite_hiz
set_thread_count $::env(HANDOFF_THREADS)

# abstract
# Each layer that the block uses is blocked over its whole area. The grid
# reaches M9, so the top routes around the block, not across it.
if {$step eq "abstract"} {
  read_db $results/6_final.odb
  write_abstract_lef -bloat_occupied_layers $handoff/$top.lef
  exit
}

# A kit update brings its own cell libraries and extraction rules.
set lib_dir $platform/lib/NLDM
set rules $platform/rcx_patterns.rules
if {[info exists ::env(HANDOFF_KIT)] && $::env(HANDOFF_KIT) ne ""} {
  set lib_dir $::env(HANDOFF_KIT)/lib
  set rules $::env(HANDOFF_KIT)/rcx_patterns.rules
}

# parasitics
# This step runs in OpenROAD, whose extractor sign-off uses. It reads the final
# DEF, as sign-off does, and gives the cut layers sign-off's resistances: the
# kit's set_layer_rc values, with V8's for V9, for which the kit gives none.
# ASAP7 has one set of rules, so every corner gets the same parasitics.
if {$step eq "parasitics"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_def $results/final/$top.def
  set tech [ord::get_db_tech]
  foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [$tech findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  foreach corner $::env(HANDOFF_CORNERS) {
    write_spef $handoff/${top}_$corner.spef
  }
  exit
}

# One corner's libraries only. With several corners loaded, every view takes
# the slow corner's clock-to-output, which hides hold misses at the top. The
# banks have one view for all corners.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach group [list INVBUF_${vt}_${corner}_nldm_220122 SIMPLE_${vt}_${corner}_nldm_211120 \
                   AO_${vt}_${corner}_nldm_211120 OA_${vt}_${corner}_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_db $results/6_final.odb
read_spef $handoff/${top}_$corner.spef
report_parasitic_annotation

# reference pins
# The committed SDC is read as the flow reads it, with the port budget
# procedure. Each clock's reference register is the one that sign-off counted
# its port budgets from (HANDOFF_REFERENCES, a table written from sign-off's
# resolved SDC), so that the hand-off reads the ports as sign-off did; this
# session gives its arrivals and the mean over the clock's registers.
if {$step eq "resolve"} {
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  puts [format "%s %s original constraints: setup %.1f hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]

  set chosen [dict create]
  set table [open $::env(HANDOFF_REFERENCES)]
  foreach line [split [read $table] \n] {
    if {$line eq "" || [string match "#*" $line] || [string match "mode\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 4} { error "cannot read the line '$line' of $::env(HANDOFF_REFERENCES)" }
    lassign $fields row_mode row_corner row_clock row_pin
    if {$row_mode eq $mode && $row_corner eq $corner} { dict set chosen $row_clock $row_pin }
  }
  close $table

  set arrivals [open $results/handoff_arrivals_${mode}_$corner.tsv w]
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    if {![dict exists $chosen $clock]} {
      error "sign-off gives no reference pin of $clock at $mode $corner in $::env(HANDOFF_REFERENCES)"
    }
    set name [dict get $chosen $clock]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} { error "the reference pin $name of $clock is not in the database" }
    set words [at_mean_arrival $clock]
    puts "$mode $corner $clock: the layout tool's own choice would be [get_full_name [lindex $words 3]]"
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $clock at $name: $text"
    }
    set mean [format %.3f [mean_clock_arrival $clock]]
    puts "$mode $corner $clock: $name early $early late $late mean $mean"
    puts $arrivals [join [list $mode $corner $clock $name $early $late $mean] \t]
  }
  close $arrivals
  exit
}

# constraints without driving cells
# write_timing_model counts the clock port's driving cell into every arc,
# and the top then counts its own driver again. We therefore drop the
# set_driving_cell lines at run time and keep the rest of the SDC as it is.
set name ${top}_${mode}_$corner
set source [open $handoff/$name.sdc]
set lines [split [read $source] \n]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[string match *set_driving_cell* [join $kept]]} {
  error "a set_driving_cell in $name.sdc is not on a line of its own"
}
set sdc $results/handoff_$name.sdc
set derived [open $sdc w]
puts $derived [join $kept \n]
close $derived

read_sdc $sdc
set_propagated_clock [all_clocks]
puts [format "%s %s hand-off constraints without drivers: setup %.1f hold %.1f" $mode $corner [worst_slack -max] [worst_slack -min]]

# timing model
write_timing_model -library_name $name -cell_name $top $handoff/$name.lib
