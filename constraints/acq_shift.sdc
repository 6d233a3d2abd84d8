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
# selects the scan inputs and holds every clock gate open.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clock pins are idle while the tester shifts.
set_case_analysis 0 [get_ports {clk_core ring_clk}]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# FUNCTIONAL INPUTS

# While the tester shifts, it holds the functional inputs at their idle
# values and both resets released. scan_en selects the scan input of every
# flop in this mode, so the D pins that these ports reach capture nothing.
# The Liberty views give a scan flop's D setup and hold with no condition on
# SCE, so a timed port would be held to a hold check of about the clock
# tree's insertion delay on a path that is not used (run F1: -2.40 ns at ss
# from fe_sample_i and fe_sample_q to the window's port register).
set_case_analysis 0 [get_ports {fe_sample_i[*] fe_sample_q[*] fe_sample_valid}]
# The controller's and the ring's inputs rest at 0 likewise.
set_case_analysis 0 [get_ports {ctl_arm ctl_switch_window ring_in_data[*] ring_in_frame}]
# Idle is ready for the report port and released for the resets.
set_case_analysis 1 [get_ports {ctl_report_ready rst_core_n rst_ring_n}]

# SCAN_CLK: TEST PORTS

# The tester drives scan_in and samples every output on scan_clk, within 40%
# of the period, against the pin.
set timed_inputs [get_ports {scan_in[*]}]
set_input_delay -clock scan_clk -max 16.0 $timed_inputs
set_input_delay -clock scan_clk -min 0.0 $timed_inputs
set_output_delay -clock scan_clk -max 16.0 [all_outputs]
set_output_delay -clock scan_clk -min 0.0 [all_outputs]

# SLEW

# As in functional mode: the library's 1.5 ns for the design, the SRAM pins
# held to 0.5 ns by the flow's run-time view.
set_max_transition 1.5 [current_design]
