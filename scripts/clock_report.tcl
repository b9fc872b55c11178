# Clock tree figures of a layout in one mode and one corner

set platform $::env(PLATFORM_DIR)
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)

# Port registers may lie this share of the period from their clock's mean.
set port_share 0.05
# A leaf net of a built tree drives a few dozen sinks; more means no tree.
set tree_fanout 64
set tree_cells {^(BUF|INV|CKINV|CKBUF|HB|ICG)}
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# libraries of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
# A kit update brings its own copies of the cell libraries.
set lib_dir $platform/lib/NLDM
if {[info exists ::env(CLOCK_LIB_DIR)] && $::env(CLOCK_LIB_DIR) ne ""} { set lib_dir $::env(CLOCK_LIB_DIR) }
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
# The banks have a typical view only, which serves every corner.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# layout, constraints and wires
read_db $::env(CLOCK_DB)
read_sdc $sdc
if {[info exists ::env(CLOCK_RC)] && $::env(CLOCK_RC) ne ""} {
  source $::env(CLOCK_RC)
} else {
  source $platform/setRC.tcl
}
set_wire_rc -clock -layer M5
if {[info exists ::env(CLOCK_SPEF_DIR)] && $::env(CLOCK_SPEF_DIR) ne ""} {
  set spef $::env(CLOCK_SPEF_DIR)/$corner.spef
  if {![file exists $spef]} { error "no parasitics $spef" }
  read_spef $spef
  set wires "parasitics from $spef"
} elseif {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "parasitics from $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "wires estimated from placement"
}
set_propagated_clock [all_clocks]
puts "clock report: mode $mode, corner $corner, $wires"

# clock network from each clock port, through buffers, inverters and gates
set block [ord::get_db_block]
set tree_pins {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set buffers 0
  set wide_nets 0
  set widest 0
  set nets {}
  foreach port [get_property $clock sources] {
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    incr wide_nets [expr {[llength $loads] > $tree_fanout}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      lappend tree_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![regexp $tree_cells [[$inst getMaster] getName]]} continue
      incr buffers [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend tree_pins "[$inst getName]/[[$output getMTerm] getName]"
          lappend nets [$output getNet]
        }
      }
    }
  }
  puts "$name tree: $buffers buffers and inverters, largest fanout $widest"
  if {$buffers == 0 || $wide_nets} {
    fail "$name has no built tree ($wide_nets nets drive more than $tree_fanout clock pins), so its figures below are not a tree's"
  }
}

# port registers: fed by an input port, or feeding an output port, through logic
set clock_ports {clk fab_clk}
set data_ports [lmap port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in $clock_ports || $port_name in {rst_n fab_rst_n scan_en}} continue
  if {($mode eq "shift") != [string match scan_* $port_name]} continue
  set port
}]
set from_inputs [get_fanout -from [lmap port $data_ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }] -endpoints_only -only_cells]
set to_outputs [get_fanin -to [lmap port $data_ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }] -startpoints_only -only_cells]
set port_cells {}
foreach cell [concat $from_inputs $to_outputs] {
  dict set port_cells [get_full_name $cell] 1
}

# arrivals at register and bank clock pins, midway between early and late
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set registers {}
  set banks {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_property $pin instance]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      fail "$name has no arrival at [get_full_name $pin]"
      continue
    }
    set master [get_property $cell ref_name]
    if {[string match fakeram* $master]} {
      dict set banks [get_full_name $pin] [expr {($early + $late) / 2}]
    } elseif {![string match ICG* $master]} {
      dict set registers [get_full_name $cell] [expr {($early + $late) / 2}]
    }
  }
  if {![dict size $registers]} {
    fail "$name reaches no register"
    continue
  }
  set times [dict values $registers]
  set average [mean $times]
  set lowest [tcl::mathfunc::min {*}$times]
  set highest [tcl::mathfunc::max {*}$times]
  puts [format "%s (%.1f ps): %d registers, insertion min %.1f mean %.1f max %.1f ps, skew %.1f ps" \
    $name $period [llength $times] $lowest $average $highest [expr {$highest - $lowest}]]

  # port registers against the mean
  set limit [expr {$port_share * $period}]
  set worst 0.0
  set worst_name ""
  set count 0
  set outside 0
  dict for {cell time} $registers {
    if {![dict exists $port_cells $cell]} continue
    incr count
    set offset [expr {$time - $average}]
    if {abs($offset) > abs($worst)} {
      set worst $offset
      set worst_name $cell
    }
    if {abs($offset) > $limit} {
      incr outside
    }
  }
  puts [format "  %d port registers, worst offset %+.1f ps (%s), limit %.1f ps" $count $worst $worst_name $limit]
  if {$outside} {
    fail [format "%s: %d port registers more than %.1f ps from the mean" $name $outside $limit]
  }

  # banks against the register mean
  if {[dict size $banks]} {
    set offsets [lmap time [dict values $banks] { expr {$time - $average} }]
    puts [format "  %d bank clock pins, offset from the register mean %+.1f to %+.1f ps" \
      [dict size $banks] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]

    # The lead that the plan asks for is judged at SS in functional mode only.
    if {[info exists ::env(CLOCK_BANK_LEAD)] && $::env(CLOCK_BANK_LEAD) ne "" && $corner eq "SS" && $mode eq "func"} {
      set short 0
      dict for {pin time} $banks {
        if {$average - $time < $::env(CLOCK_BANK_LEAD)} {
          incr short
          puts [format "  bank %s leads the register mean by %.1f ps" $pin [expr {$average - $time}]]
        }
      }
      if {$short} {
        fail [format "%s: %d bank clock pins lead the register mean by less than %s ps" $name $short $::env(CLOCK_BANK_LEAD)]
      }
    }
  }
}

# clock-path slew limit of the SDC, if it sets one
set slew_limit ""
foreach line [split [read [open $sdc]] "\n"] {
  if {[regexp {^\s*set_max_transition\s.*-clock_path} $line]} {
    if {![regexp {\s(\d+(?:\.\d+)?)\s} $line -> slew_limit]} {
      fail "unread clock slew limit: $line"
    }
  }
}
if {$slew_limit ne ""} {
  set over 0
  set worst 0.0
  set worst_pin ""
  foreach pin_name [lsort -unique $tree_pins] {
    set slew [get_property [get_pins $pin_name] slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin_name
    }
    incr over [expr {$slew > $slew_limit}]
  }
  puts [format "clock slew: %d tree pins, worst %.1f ps (%s), limit %s ps, %d over" \
    [llength [lsort -unique $tree_pins]] $worst $worst_pin $slew_limit $over]
  if {$over} {
    fail "$over clock tree pins over the slew limit of $slew_limit ps"
  }
} else {
  puts "clock slew: the SDC sets no clock-path limit"
}

# buffers and delay cells that drive bank inputs
set bank_buffers {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach driver [[$iterm getNet] getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|HB|DLY)} [[[$driver getInst] getMaster] getName]]} {
        dict set bank_buffers [[$driver getInst] getName] 1
      }
    }
  }
}
puts "bank inputs: [dict size $bank_buffers] buffers or delay cells drive them"

if {[llength $failures]} {
  puts "clock report FAIL: mode $mode, corner $corner, [llength $failures] failures"
  exit 1
}
puts "clock report PASS: mode $mode, corner $corner"
