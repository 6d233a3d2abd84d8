source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/10_eco_outputs.odb

# FILL

# Fill cells only, because the li1 of a decap cell comes after routing and can break spacing to wires.
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $db_dir/11_final.odb
write_def $db_dir/11_final.def
