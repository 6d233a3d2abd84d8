source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

# The ECO runs once for each mode, functional first, because the two modes'
# constraints can't be loaded in one session. Shift mode repairs hold only.
# Each round repairs on the extracted wires, routes what it changed until the
# router leaves no violation, repairs antennas, and extracts again; a second
# round runs only if the extracted result still misses.
set mode $::env(ECO_MODE)
set start [dict get {func 9_droute shift 10_eco} $mode]
set result [dict get {func 10_eco shift 10_eco_shift} $mode]
set report $db_dir/${result}_drc.rpt
set ::clock_tree_built 1
open_stage $db_dir/$start.odb [dict get [list func $func_sdc shift $shift_sdc] $mode]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# EXTRACTION

proc extract_corners {db stem} {
    set ::env(EXTRACT_DB) $db
    set ::env(EXTRACT_STEM) $stem
    exec openroad -no_init -exit -threads 8 flow/extract.tcl >@ stdout 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

proc report_slack {} {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# Shift mode has no setup to close: its paths have a scan clock period.
proc timing_met {mode} {
    set hold [sta::worst_slack -min]
    set setup [sta::worst_slack -max]
    puts "eco: worst setup slack [format %.3f $setup] ns, worst hold slack [format %.3f $hold] ns"
    return [expr {$hold >= 0 && ($mode eq "shift" || $setup >= 0)}]
}

# REPAIR

proc repair_round {mode report} {
    eco_edit {
        if {$mode eq "func"} {
            repair_design
            repair_timing -setup -setup_margin 0.02 -repair_tns 100
        }
        repair_timing -hold -hold_margin 0.05
    } $report
}

extract_corners $db_dir/$start.odb $db_dir/$start
report_slack
set met [timing_met $mode]
for {set round 1} {$round <= 2 && !$met} {incr round} {
    puts "eco: round $round"
    repair_round $mode $report
    antenna_rounds $report
    write_db $db_dir/$result.odb
    extract_corners $db_dir/$result.odb $db_dir/$result
    report_slack
    set met [timing_met $mode]
}
if {$round == 1} {
    # Timing met on arrival: the antennas still get their rounds.
    antenna_rounds $report
    write_db $db_dir/$result.odb
    extract_corners $db_dir/$result.odb $db_dir/$result
    report_slack
    timing_met $mode
}
