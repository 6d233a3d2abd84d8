set_thread_count 8

# VIEWS

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set sram_lef build/kit/$sram_master.lef
set sram_lib build/kit/$sram_master.lib
set corner_libs [list \
    slow $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
    fast $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set func_sdc constraints/acq_func.sdc
set shift_sdc constraints/acq_shift.sdc
set db_dir [expr {[info exists ::env(ACQ_DIR)] ? $::env(ACQ_DIR) : "build/acq"}]

# FLOORPLAN

set site unithd
# The outline is frozen at the one that a start utilization of 0.46 and a
# width to height of 1.3 gave for the synthesized netlist of run B1.
set core_size {2831.30 2178.72}    ;# width, height, um
set core_margin 10.0           ;# die edge to core edge, um
set column_margin 40.0         ;# core edge to macro column, um
set min_channel 70.0
set macro_halo 14.0

# Store, instance pattern and orientation, bottom to top. The patterns take
# both flat name forms of a macro (u_ram_0 or a generate block with index 0).
# Orientations stay in the R0 family so that the macros' met4 supply rails
# remain vertical.
set west_column {
    CAP0 *u_capture?*0*u_macro R180
    PDL0 *u_pilot_delay?*0*u_macro MY
    PDL1 *u_pilot_delay?*1*u_macro MY
    CAP1 *u_capture?*1*u_macro MY
}
set east_column {
    SC0 *u_score_chain?*0*u_macro R0
    SC1 *u_score_chain?*1*u_macro R0
    SC2 *u_score_chain?*2*u_macro R0
    SC3 *u_score_chain?*3*u_macro MX
}

# Side, anchor and span of each port group. A channel anchor centres the
# group on the middle channel of that column.
set pin_groups {
    west  west_channel 120 {fe_*}
    east  east_channel 80  {ctl_*}
    north centre       240 {ring_clk rst_ring_n ring_*}
    south centre       240 {clk_core rst_core_n scan_clk scan_en test_mode scan_in* scan_out*}
}
set pin_layers {met3 met2}     ;# horizontal, vertical

# POWER GRID

set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met5_pitch 27.2

# PLACEMENT

set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set place_density 0.50
# Repair took delay cells for plain buffers (runs, G2), so they are left out
# of every stage and hold repair uses buffers.
set dont_use {
    sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__dlygate* sky130_fd_sc_hd__dlymetal*
}

# SPARE CELLS

# Function and count in each group, and the reach of a group, sized in the
# floorplan notes.
set spare_functions {
    inv 2 nand2 2 nor2 2 and2 1 or2 1 mux2 1 xor2 1 xnor2 1 buf 1
    sdfrbp 1 sdfxtp 1
}
set spare_plan_reach 140.0     ;# um, the check allows 150
set spare_clearance 5.0        ;# um from the core edge, halos and channel blockages

# ROUTING

set signal_layers met1-met4
set clock_layers met3-met4
