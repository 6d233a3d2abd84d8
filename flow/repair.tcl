source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/4_stitched.odb
estimate_parasitics -placement

# REPAIR

repair_design
repair_timing -setup -repair_tns 100
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $db_dir/5_repair.odb
