# Reads the hand-off views back in a fresh session and fails on any that is missing or unread

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set handoff $::env(HANDOFF_DIR)
set part $::env(HANDOFF_CHECK)
set corners $::env(HANDOFF_CORNERS)
set top apatite_hiz
set_thread_count $::env(HANDOFF_THREADS)

set failures 0
proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# every view present and not empty
set names [list $top.gds $top.lef $top.v ${top}_func.sdc ${top}_shift.sdc l2_pin_order.tsv]
foreach corner $corners {
  lappend names ${top}_$corner.lib ${top}_$corner.spef
}
foreach name $names {
  if {![file exists $handoff/$name]} {
    fail "$name is missing"
  } elseif {[file size $handoff/$name] == 0} {
    fail "$name is empty"
  }
}
if {$failures} {
  error "$failures view(s) missing or empty"
}

# copies equal to their sources
foreach {name source} [list $top.gds $results/final/$top.gds $top.v $results/final/$top.v \
                         ${top}_func.sdc $::env(SDC_FILE) ${top}_shift.sdc $::env(SHIFT_SDC_FILE) \
                         l2_pin_order.tsv $results/l2_pin_order.tsv] {
  if {[catch {exec cmp -s $handoff/$name $source}]} {
    fail "$name differs from $source"
  }
}

if {$part eq "abstract"} {
  # abstract
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  read_lef $handoff/$top.lef
  set master [[ord::get_db] findMaster $top]
  set pins {}
  if {$master eq "NULL"} {
    fail "$top.lef has no macro $top"
  } else {
    if {![$master isBlock]} {
      fail "$top in $top.lef is not a block"
    }
    set supplies 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] in {POWER GROUND}} {
        incr supplies
      } else {
        lappend pins [$term getName]
      }
    }
    puts "abstract: [llength $pins] signal pins, $supplies supply pins"
    if {![llength $pins]} {
      fail "$top.lef has no signal pins"
    }
    if {$supplies != 2} {
      fail "$top.lef has $supplies supply pins, not VDD and VSS"
    }
  }
  set pins [lsort $pins]

  # timing models
  # Each corner's cell must have the pins of the abstract, clock-to-output
  # arcs, and setup and hold checks on its inputs.
  foreach corner $corners {
    set library ${top}_$corner
    read_liberty $handoff/$library.lib
    set cell [get_lib_cells -quiet $library/$top]
    if {$cell eq ""} {
      fail "$library.lib has no cell $top"
      continue
    }
    set model_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {get_name $pin}]]
    if {$model_pins ne $pins} {
      fail "$library.lib has [llength $model_pins] pins, $top.lef [llength $pins], or their names differ"
    }
    set text [read_text $handoff/$library.lib]
    set counts {}
    foreach type {rising_edge setup_rising hold_rising} {
      set count [regexp -all "timing_type : $type\\M" $text]
      lappend counts "$count $type"
      if {!$count} {
        fail "$library.lib has no $type arc"
      }
    }
    puts "$library: [llength $model_pins] pins, [join $counts {, }]"
  }

  # L2 pin order against the abstract
  set missing 0
  foreach line [lrange [split [string trim [read_text $handoff/l2_pin_order.tsv]] \n] 2 end] {
    foreach port [lrange [split $line \t] 1 2] {
      if {$port ni $pins} {
        incr missing
      }
    }
  }
  if {$missing} {
    fail "l2_pin_order.tsv names $missing port(s) that $top.lef lacks"
  }
} else {
  # netlist, linked to the cells
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  foreach vt {LVT RVT SLVT} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    foreach group [list INVBUF_${vt}_TT_nldm_220122 SIMPLE_${vt}_TT_nldm_211120 \
                     AO_${vt}_TT_nldm_211120 OA_${vt}_TT_nldm_211120] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$group.lib.gz
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_verilog $handoff/$top.v
  link_design $top
  set block [ord::get_db_block]
  puts "netlist: [llength [$block getInsts]] instances, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"

  # constraints
  read_sdc -mode func $handoff/${top}_func.sdc
  read_sdc -mode shift $handoff/${top}_shift.sdc

  # parasitics
  # A SPEF for another design or cut short must not pass. Nets that a later
  # file lacks keep the earlier file's values, so only the first read shows
  # unannotated drivers (a few unconnected adder outputs are normal), and
  # each file must hold as many nets as the first.
  set first_nets ""
  set unannotated ?
  foreach corner $corners {
    set name ${top}_$corner.spef
    set channel [open $handoff/$name]
    set header [read $channel 200]
    close $channel
    if {![regexp "\\*DESIGN \"$top\"" $header]} {
      fail "$name is not for $top"
    }
    if {[catch {exec grep -c {^\*D_NET} $handoff/$name} nets]} {
      set nets 0
    }
    if {$first_nets eq ""} {
      set first_nets $nets
    }
    read_spef $handoff/$name
    with_output_to_variable annotation {report_parasitic_annotation}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || $unannotated > 10} {
      fail "$name leaves drivers without parasitics: [string trim $annotation]"
    }
    if {!$nets || $nets != $first_nets} {
      fail "$name has $nets nets, the first corner's $first_nets"
    }
    puts "$name: $nets nets, $unannotated unannotated drivers"
  }
}

if {$failures} {
  error "$failures hand-off check(s) failed"
}
puts "handoff $part: pass"
