source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/8_groute.odb

# DETAILED ROUTE

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_route -output_drc $db_dir/9_droute_drc.rpt -verbose 1

write_db $db_dir/9_droute.odb
