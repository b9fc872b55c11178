# Scan swap: every DFFHQN becomes the SDFH of its size and threshold

source flow/setup.tcl
load_stage 2_2_pdn

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has no pin set in common with DFFHQN that odb could swap, so each flop
# is made anew under its own name, with the same nets on CLK, D and QN and
# scan_en on SE. Its SI is joined when the chains are stitched.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> size vt]} {
    lappend flops [list $inst $size $vt]
  }
}
foreach flop $flops {
  lassign $flop inst size vt
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} { lappend nets $pin [[$inst findITerm $pin] getNet] }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_enable
}
connect_supplies

# The scan_en tree is built at the stitch, from where the flops then stand.
$scan_enable setDoNotTouch 1

set report [open $results/scan_swap.tsv w]
puts $report "figure\tvalue"
puts $report "scan_flops\t[llength $flops]"
close $report

save_stage 2_3_scan_swap
