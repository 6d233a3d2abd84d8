source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/7_hold.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTE

# The router keeps a little room on met1 and met2 for pin access. Larger
# reservations (0.6, 0.45, 0.2, 0.15) sent nets on detours: a net of two
# pins 207 um apart took 0.28 pF, and the estimate fell to -6.3 ns where
# these settings give -2.9 ns (runs, G3 and G4).
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
global_route -congestion_iterations 50 -congestion_report_file $db_dir/8_congestion.rpt -verbose

# Long nets stay on the layers that the router gives them here. Routing the
# nets of 100 um or more on the worst paths again on met3 and met4, as the
# ECO does for the nets it changes, made the worst slack of the reloaded
# estimate -0.378 ns against -0.188 ns without (run K1): most of those nets
# have weak drivers, and met3 holds 25% more capacitance a micron than met1.

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# REPAIR ON ROUTED WIRES

# Each repair is followed by legalisation and a route of the nets that it
# touched. The margins allow for the routed wires: on run F1's database,
# nets whose estimated wire load was above 10 fF came out of the sign-off
# extraction at 0.78 to 1.29 times the estimate (10th to 90th percentile,
# median 1.02, 107 nets sampled), and its worst path, twelve such nets in a
# row, arrived 1.37 ns later than the estimate said (runs, DR2).
repair_design -slew_margin 25 -cap_margin 25
global_route -start_incremental
detailed_placement
global_route -end_incremental

repair_timing -setup -setup_margin 0.3 -repair_tns 100
repair_timing -hold -hold_margin 0.05
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ANTENNAS

# The SRAM LEF's gate areas are the run-time copy's, so nets into the macros
# are repaired too.
repair_antennas -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $db_dir/8_groute.odb
