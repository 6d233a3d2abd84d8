# CLOCKS

# Both clock muxes pass scan_clk, so one clock reaches the core tree and the
# ring tree alike.
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# MODE

# Shift mode: test_mode selects scan_clk at both clock muxes, and scan_en
# selects the scan inputs and holds both clock gates open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clock pins are idle while the tester shifts.
set_case_analysis 0 [get_ports {clk_core ring_clk}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# SCAN_CLK: ALL PORTS

# The tester drives and samples every port on scan_clk, within 40% of the
# period, against the pin.
set timed_inputs [get_ports -filter "direction == input" {fe_* ctl_* ring_in_* rst_core_n rst_ring_n scan_in[*]}]
set_input_delay -clock scan_clk -max 16.0 $timed_inputs
set_input_delay -clock scan_clk -min 0.0 $timed_inputs
set_output_delay -clock scan_clk -max 16.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# SLEW

# As in functional mode: the library's 1.5 ns for the design, the SRAM pins
# held to 0.5 ns by the flow's run-time view.
set_max_transition 1.5 [current_design]
