# Turn every flop clocked by a kit clock gate into an enable flop on the
# gate's input clock. The gate latches its enable while the clock is low, so
# at each rising edge the flop loads exactly when the enable was high in the
# cycle before, which is what an enable flop does. The single-clock proof then
# needs no clock modelling.
yosys proc
yosys opt_clean
yosys write_rtlil gated.il

set in [open gated.il r]
set lines [split [read $in] "\n"]
close $in

# gates: gated clock -> {clock enable test_enable}
array set gate {}
set in_gate 0
foreach line $lines {
  if {[regexp {^\s*cell \\ICGx1_ASAP7_75t_R } $line]} {
    set in_gate 1
    array unset port
    continue
  }
  if {$in_gate} {
    if {[regexp {^\s*connect \\(\S+) (.*)$} $line -> name signal]} {
      set port($name) [string trim $signal]
    } elseif {[regexp {^\s*end\s*$} $line]} {
      if {$port(SE) ne "1'0"} {
        error "clock gate on $port(GCLK) has a test enable that is not tied low"
      }
      set gate($port(GCLK)) [list $port(CLK) $port(ENA)]
      set in_gate 0
    }
  }
}

# rewrite the flops and drop the gates
set out [open ungated.il w]
set pending {}
set block {}
set mode none
set rewritten 0
foreach line $lines {
  switch $mode {
    none {
      if {[regexp {^\s*attribute } $line]} {
        lappend pending $line
      } elseif {[regexp {^\s*cell \\ICGx1_ASAP7_75t_R } $line]} {
        set pending {}
        set mode drop
      } elseif {[regexp {^\s*cell \$dff } $line]} {
        set block [list $line]
        set mode flop
      } else {
        foreach held $pending { puts $out $held }
        set pending {}
        puts $out $line
      }
    }
    drop {
      if {[regexp {^\s*end\s*$} $line]} {
        set mode none
      }
    }
    flop {
      if {![regexp {^\s*end\s*$} $line]} {
        lappend block $line
        continue
      }
      set clock ""
      foreach held $block {
        if {[regexp {^\s*connect \\CLK (.*)$} $held -> signal]} {
          set clock [string trim $signal]
        }
      }
      foreach held $pending { puts $out $held }
      set pending {}
      if {[info exists gate($clock)]} {
        lassign $gate($clock) main_clock enable
        foreach held $block {
          if {[regexp {^(\s*)cell \$dff (.*)$} $held -> indent name]} {
            puts $out "${indent}cell \$dffe $name"
            puts $out "${indent}  parameter \\EN_POLARITY 1"
          } elseif {[regexp {^(\s*)connect \\CLK } $held -> indent]} {
            puts $out "${indent}connect \\CLK $main_clock"
            puts $out "${indent}connect \\EN $enable"
          } else {
            puts $out $held
          }
        }
        incr rewritten
      } else {
        foreach held $block { puts $out $held }
      }
      puts $out $line
      set mode none
    }
  }
}
close $out

yosys log "ungate: $rewritten flops moved from [array size gate] clock gates to enables"
yosys design -reset
yosys read_rtlil ungated.il

# every flop must now be on the one clock
yosys select -assert-none t:ICGx1_ASAP7_75t_R
yosys select -assert-none t:\$dlatch
yosys select -assert-none t:\$dff t:\$dffe %u %x:+\[CLK\] t:\$dff t:\$dffe %u %d w:clk %d
