source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE

# Lower layers keep room for pin access, so met1 and met2 give up more of
# their tracks to the estimate than met3 and met4.
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -congestion_iterations 50 -congestion_report_file $db_dir/8_congestion.rpt -verbose

# The SRAM LEF's gate areas are the run-time copy's, so nets into the macros
# are repaired too.
repair_antennas -iterations 5 -ratio_margin 30

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $db_dir/8_groute.odb
