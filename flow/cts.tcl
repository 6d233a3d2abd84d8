source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/6_placed.odb
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# SRAM CLOCK PINS

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 4.5 ns after the nearest flops (runs, C1). The SRAM clock pins leave the
# clock net here and join the register tree at its nearest leaf afterwards.
set sram_clock_pins {}
set core_clock_net [[[find_macro [lindex $west_column 4]] findITerm clk0] getNet]
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $core_clock_net} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "cts: [llength $sram_clock_pins] SRAM clock pins set aside"

# CLOCK TREES

# Both trees start at their clock mux, so clk_core and ring_clk each get one
# tree that scan_clk shares in shift mode. Clock wires are estimated on met4,
# where the trunk runs.
set_wire_rc -clock -layer met4
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Each SRAM clock pin joins the output net of the nearest leaf buffer of the
# register tree, so that it sees the registers' insertion delay.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match *core_clock_regs* [$inst getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set drives_sink 0
    foreach load [[$output getNet] getITerms] {
        if {$load eq $output} continue
        if {![string match sky130_fd_sc_hd__clkbuf* [[[$load getInst] getMaster] getName]]} {
            set drives_sink 1
            break
        }
    }
    if {$drives_sink} { lappend leaves $inst }
}
if {[llength $leaves] == 0} {
    error "cts: no leaf buffer of the register tree found"
}
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance inf
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $pin_x) + abs($leaf_y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    $iterm connect [[$best findITerm X] getNet]
    puts [format "cts: %s/%s on %s, %.0f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [[[$best findITerm X] getNet] getName] [microns $best_distance]]
}

# PORT BUDGETS AFTER THE TREE

# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_clock_latency -clock clk_core
report_worst_slack -max
report_worst_slack -min

# REPAIR

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $db_dir/7_cts.odb
