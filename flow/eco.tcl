source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

# The ECO runs once for each mode, functional first, because the two modes'
# constraints can't be loaded in one session. Shift mode repairs hold only.
set mode $::env(ECO_MODE)
set start [dict get {func 9_droute shift 10_eco} $mode]
set result [dict get {func 10_eco shift 10_eco_shift} $mode]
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
extract_corners $db_dir/$start.odb $db_dir/$start
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators

# REPAIR

# Cells of the routed design stay where they are, and only new and resized
# cells are legalised. A net loses its wires when its pins changed in any
# way (a buffer, a clone, a swap of like pins or a moved cell), and the
# router routes it again.
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $terms]
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_terms $net]
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental
if {$mode eq "func"} {
    repair_design
    repair_timing -setup -repair_tns 100
}
repair_timing -hold -hold_margin 0.05

# Each locked cell gets its own status back afterwards, so the macros stay
# FIRM (run B1 had left them PLACED).
set status {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        dict set status $name [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name placement} $status {
    [$block findInst $name] setPlacementStatus $placement
}
check_placement

set touched 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_terms $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
}
puts "eco: $touched new or changed nets to route again"

global_route -end_incremental
# A route of a routed design with nothing to route costs the router's first
# passes (about ten minutes here) and changes nothing.
if {$touched > 0} {
    route_changed $db_dir/${result}_drc.rpt
}

write_db $db_dir/$result.odb

# CHECK

extract_corners $db_dir/$result.odb $db_dir/$result
report_worst_slack -max
report_worst_slack -min
report_tns
