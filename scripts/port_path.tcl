# One endpoint's worst path in one corner, and the hold buffers on it

set platform $::env(PLATFORM_DIR)
set corner $::env(PATH_CORNER)
set endpoint $::env(PATH_ENDPOINT)

# libraries of the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
set lib_dir $::env(PATH_LIB_DIR)
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  foreach group {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

# layout, constraints and sign-off's parasitics
read_db $::env(PATH_DB)
set ::clock_tree_built 1
# Sign-off's resolved SDC (its effective.sdc) holds the reference pins it chose
# and gives times in ns.
if {[info exists ::env(PATH_SDC_NS)] && $::env(PATH_SDC_NS) ne ""} {
  set_cmd_units -time ns
}
read_sdc $::env(PATH_SDC)
set_cmd_units -time ps
set spef $::env(PATH_SPEF_DIR)/$corner.spef
if {![file exists $spef]} { error "no parasitics $spef" }
read_spef $spef
set_propagated_clock [all_clocks]

set kind [expr {$corner eq "FF" ? "min" : "max"}]
set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay $kind -group_path_count 1] 0]
if {$path eq ""} { error "no path to $endpoint" }
set slack [get_property $path slack]
puts [format "path %s %s: slack %.1f ps from %s" $corner [expr {$kind eq "min" ? "hold" : "setup"}] $slack \
  [get_full_name [get_property $path startpoint]]]

# hold buffers: cells that hold repair inserted on the path, and their own delay
set buffers 0
set delay 0.0
set previous ""
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set arrival [get_property $point arrival]
  set inst [get_name [get_cells -of_objects $pin]]
  if {[string match hold* $inst] && [get_property $pin direction] eq "output" && $previous ne ""} {
    incr buffers
    set delay [expr {$delay + $arrival - $previous}]
    puts [format "  hold buffer %s (%s): %.1f ps" $inst [get_property [get_cells $inst] ref_name] [expr {$arrival - $previous}]]
  }
  set previous $arrival
}
puts [format "path %s: %d hold buffers, %.1f ps; slack without them about %.1f ps" $corner $buffers $delay [expr {$slack - ($kind eq "min" ? $delay : -$delay)}]]
report_checks -to [get_pins $endpoint] -path_delay $kind -format full_clock_expanded -fields {slew cap} -digits 1
