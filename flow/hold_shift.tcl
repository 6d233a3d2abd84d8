source flow/settings.tcl
source flow/common.tcl

# SHIFT-MODE HOLD

# The tester drives scan_in right at the scan_clk edge at the pin, and the
# flops see that edge a whole tree later, so the scan inputs need delay
# that the functional constraints never ask for. The shift constraints are
# read on their own here, with the tree built.
set ::clock_tree_built 1
open_stage $db_dir/7_cts.odb $shift_sdc
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.815e-04
estimate_parasitics -placement
report_worst_slack -min

repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

write_db $db_dir/7_hold.odb
