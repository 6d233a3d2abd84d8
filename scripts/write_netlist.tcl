source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_FILE)
