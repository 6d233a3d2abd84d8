source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/3_scan.odb

# conb_1 next to some cells breaks npc.2 in the GDS.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# PORT ORDER

# The initial placement alone, without the ports, gives the pin placer
# positions enough to order each group within its span.
global_placement -skip_io -skip_nesterov_place -density $place_density
place_port_groups

# TIE CELLS

# Synthesis leaves one tie cell for each constant, wired across the die to
# every wmask0 pin and tied input, and repair_design leaves constant nets
# alone. Give each load its own tie cell instead.
set tie_lib [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout $tie_lib/sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout $tie_lib/sky130_fd_sc_hd__conb_1/LO

# GLOBAL PLACEMENT

# Routability mode is left off. Its congestion estimate counts the wiring
# that passes over the SRAMs, which cover 40% of the core, as overflow and
# keeps inflating cells to no effect. Timing-driven mode is off too, because
# each of its reweighting rounds runs a full repair_design over 80,000 nets.
global_placement -density $place_density

# PORT BUFFERS

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

write_db $db_dir/4_global.odb
