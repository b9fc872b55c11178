# Netlist of a stage, without the cells that have no logic

source flow/setup.tcl
read_db $results/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R} $::env(NETLIST_OUT)
