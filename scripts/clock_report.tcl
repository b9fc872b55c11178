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
# Spare cells are left out: their inputs are tied, so none is a sink.
set block [ord::get_db_block]
set network_pins {}
set network_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set buffers 0
  set wide_nets 0
  set widest 0
  set nets {}
  foreach port [get_property $clock sources] {
    dict lappend network_pins $name [get_full_name $port]
    lappend network_ports [get_full_name $port]
    lappend nets [[$block findBTerm [get_full_name $port]] getNet]
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {
      expr {[$iterm isInputSignal] && ![string match spare_* [[$iterm getInst] getName]] ? $iterm : [continue]}
    }]
    set widest [expr {max($widest, [llength $loads])}]
    incr wide_nets [expr {[llength $loads] > $tree_fanout}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      dict lappend network_pins $name "[$inst getName]/[[$iterm getMTerm] getName]"
      if {![regexp $tree_cells [[$inst getMaster] getName]]} continue
      incr buffers [regexp {^(BUF|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend network_pins $name "[$inst getName]/[[$output getMTerm] getName]"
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

# clock-path slew limits of the SDC as read
# The limits come from the constraints that the timer holds, written back
# out, so that a limit set through a variable or a list of clocks counts too.
close [file tempfile written clock_report.sdc]
write_sdc $written
set channel [open $written]
set slew_limits {}
foreach line [split [read $channel] \n] {
  if {![regexp {^set_max_transition((?:\s+-\S+)*)\s+([-0-9.eE]+)\s+\[get_clocks\s+\{?([^\]\}]*)\}?\]} $line -> options value clocks]} continue
  if {[string match *-data_path* $options] && ![string match *-clock_path* $options]} continue
  foreach clock_name $clocks {
    if {![dict exists $slew_limits $clock_name] || $value < [dict get $slew_limits $clock_name]} {
      dict set slew_limits $clock_name $value
    }
  }
}
close $channel
file delete $written

# A trial limit (CLOCK_SLEW_TRIAL, ps) replaces the SDC's on every clock, for
# the bad case of the check.
set trial ""
if {[info exists ::env(CLOCK_SLEW_TRIAL)] && $::env(CLOCK_SLEW_TRIAL) ne ""} {
  set trial $::env(CLOCK_SLEW_TRIAL)
}

# slew at every pin of each clock network
dict for {name pins} $network_pins {
  set pins [lsort -unique $pins]
  set slews {}
  set worst 0.0
  set worst_pin ""
  foreach pin_name $pins {
    set object [expr {$pin_name in $network_ports ? [get_ports $pin_name] : [get_pins $pin_name]}]
    set slew [get_property $object slew_max]
    if {![string is double -strict $slew]} {
      fail "$name has no slew at $pin_name"
      continue
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $object]
    }
    lappend slews [list [get_full_name $object] $slew]
  }
  set limit [expr {$trial ne "" ? $trial : ([dict exists $slew_limits $name] ? [dict get $slew_limits $name] : "")}]
  if {$limit eq ""} {
    puts [format "clock slew %s: %d network pins, worst %.1f ps (%s), the SDC sets no clock-path limit" \
      $name [llength $pins] $worst $worst_pin]
    continue
  }
  set over [lsort -real -decreasing -index 1 [lmap entry $slews { expr {[lindex $entry 1] > $limit ? $entry : [continue]} }]]
  puts [format "clock slew %s: %d network pins, worst %.1f ps (%s), limit %s ps%s, %d over" \
    $name [llength $pins] $worst $worst_pin $limit [expr {$trial ne "" ? " (trial)" : " from the SDC"}] [llength $over]]
  foreach entry $over {
    puts [format "slew over the limit: %s %.1f ps" {*}$entry]
  }
  if {[llength $over]} {
    fail "$name: [llength $over] clock network pins over the slew limit of $limit ps"
  }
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
