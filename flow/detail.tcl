source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/5_repair.odb

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area

write_db $db_dir/6_placed.odb
