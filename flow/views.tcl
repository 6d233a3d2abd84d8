source flow/settings.tcl
source flow/common.tcl

read_libraries
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "11_final"}]
read_db $db_dir/$final.odb
set views_dir $db_dir/views
file mkdir $views_dir

# ABSTRACT

# Signal wires fill met1-met4 and the supply straps met5, so no chip-level
# wire may cross the block. Each occupied layer is obstructed whole.
write_abstract_lef -bloat_occupied_layers $views_dir/acq.lef

# NETLIST

# Supply pins are kept because chip-level LVS compares against the GDS, in
# which every cell and SRAM is tied to VDD and VSS.
write_verilog -include_pwr_gnd -remove_cells [list $tap_master sky130_fd_sc_hd__fill_*] \
    $views_dir/acq.v
