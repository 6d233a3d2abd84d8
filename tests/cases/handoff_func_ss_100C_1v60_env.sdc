# Test input for make views-sdc-env-bad: functional hand-off constraints for ss_100C_1v60 that still read
# CORE_PERIOD_NS, CORE_BOUND_NS, FE_DELAY_NS and CTL_DELAY_NS from the environment, otherwise as
# scripts/handoff_sdc.tcl rewrites constraints/acq_func.sdc, with the clk_core arrivals of run B5.
# SPEED GRADE

# One file serves both grades. Each figure comes in as the specification's
# value for the grade, never derived from the period: 11.111 ns as a bound
# would exceed the 90 MHz grade's 11.1 ns, and 45% of it falls under 5.0 ns.
set core_period $::env(CORE_PERIOD_NS)
set core_bound $::env(CORE_BOUND_NS)
set fe_delay $::env(FE_DELAY_NS)
set ctl_delay $::env(CTL_DELAY_NS)

# CLOCKS

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.33 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_propagated_clock [all_clocks]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry a wider margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# MODE

# Functional mode: the clock muxes pass clk_core and ring_clk, and every clock
# gate follows its functional enable.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds scan_clk and scan_in low in functional mode. Both reach
# only what test_mode and scan_en deselect, so no path is lost.
set_case_analysis 0 [get_ports {scan_clk scan_in[*]}]

# DRIVERS AND LOADS

set fe_inputs [get_ports {fe_sample_i[*] fe_sample_q[*] fe_sample_valid}]
set fe_outputs [get_ports {fe_corr_freq[*] fe_corr_timing[*] fe_corr_valid}]
set ctl_inputs [get_ports {ctl_report_ready ctl_arm ctl_switch_window}]
set ctl_outputs [get_ports {ctl_report_data[*] ctl_report_valid}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_frame}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_frame}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [concat $fe_inputs $ctl_inputs]
set_load 0.020 [all_outputs]
set_load 0.010 [concat $fe_outputs $ctl_outputs]


# CLK_CORE: FRONT END, WEST

# clk_core rising at u_sig_decode.decode_score[5]$_DFFE_PN0P_/CLK, the register nearest the mean arrival, at ss_100C_1v60
set core_outside_early 2.760693
set core_outside_late 3.062197
set_input_delay -clock clk_core -max [expr {$fe_delay + $core_outside_late}] $fe_inputs
set_input_delay -clock clk_core -min [expr {0.0 + $core_outside_early}] $fe_inputs
set_output_delay -clock clk_core -max [expr {$fe_delay - $core_outside_late}] $fe_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_outside_early}] $fe_outputs

# CLK_CORE: DEMODULATOR CONTROLLER, EAST

set_input_delay -clock clk_core -max [expr {$ctl_delay + $core_outside_late}] $ctl_inputs
set_input_delay -clock clk_core -min [expr {0.0 + $core_outside_early}] $ctl_inputs
set_output_delay -clock clk_core -max [expr {$ctl_delay - $core_outside_late}] $ctl_outputs
set_output_delay -clock clk_core -min [expr {0.0 - $core_outside_early}] $ctl_outputs

# RING_CLK: REGISTER RING, NORTH

set_input_delay -clock ring_clk -max 16.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk -max 16.0 $ring_outputs
set_output_delay -clock ring_clk -min 0.0 $ring_outputs

# TEST PORTS

# Each chain's last flop reaches scan_out through an AND gate with scan_en,
# which this mode holds at 0, so the ports are constant and carry no path.
# Their output delays name each domain's clock for completeness.
set_output_delay -clock clk_core 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay -clock ring_clk 0.0 [get_ports {scan_out[7]}]

# CROSSINGS AND ASYNCHRONOUS RESETS

# A synchroniser's first stage may go metastable by design. Bound the wire
# into it to one core period so that the settling time stays with the second
# stage, and drop the hold check, which has no meaning across domains.
set meta_inputs [get_pins {*meta_q*/D}]
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks ring_clk] -to $meta_inputs
set_false_path -hold -from [get_clocks ring_clk] -to $meta_inputs
set_max_delay $core_bound -ignore_clock_latency -from [get_clocks clk_core] -to $meta_inputs
set_false_path -hold -from [get_clocks clk_core] -to $meta_inputs

# The raw resets enter only the first stage of their synchronisers. Each gets
# a zero input delay on its own domain's clock, without which the bound below
# would leave the path unconstrained.
set_input_delay -clock clk_core 0.0 [get_ports rst_core_n]
set_input_delay -clock ring_clk 0.0 [get_ports rst_ring_n]
set_max_delay $core_bound -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}] -to $meta_inputs
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}] -to $meta_inputs

# Held buses change only before their toggle, and the receiver loads them two
# synchroniser stages after it, so only the wire delay needs a bound. The
# pattern leaves out the _q because synthesis names these flops after the
# output port that each one drives (config_held, status_held).
set held [get_cells {*_held*}]
set captured [get_pins {*_cdc_q*/D}]
set_max_delay $core_bound -ignore_clock_latency -from $held -to $captured
set_false_path -hold -from $held -to $captured

# SLEW

# The SRAM view bounds addr0, addr1 and wmask0 at 0.04 ns, which no cell
# meets at ss, and OpenSTA takes no slew limit on a single pin. The design
# keeps the cell library's own 1.5 ns. The flow's run-time copy of the SRAM
# view drops the 0.04 ns entries, so those pins fall back to the view's
# default of 0.5 ns, which repair then meets with strong drivers.
set_max_transition 1.5 [current_design]
