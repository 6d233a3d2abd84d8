source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

open_stage $db_dir/10_eco_shift.odb
set block [ord::get_db_block]
set report $db_dir/10_clean_drc.rpt

# ROUTE

# A break on a net with a non-default rule (the clock trunk) stops the router
# with DRT-0206, and the net's name goes only to the terminal, where the
# route procedure can't read it. Such nets then lose their wires and are
# routed again from their guides (run B1).
proc route_design {report} {
    if {![catch {route_changed $report} message]} return
    if {![string match *DRT-0206* $message]} { error $message }
    set block [ord::get_db_block]
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "route_clean: [$net getName] has a non-default rule and is routed again"
    }
    route_changed $report
}

# RIP-UP

# After an ECO route the router sometimes stops with shorts between a new
# net and an old one (140 shorts on met4 and met1 in run B1, unchanged over
# the last passes). Both nets lose their wires and are routed again from
# their guides.
route_design $report
for {set round 1} {$round <= 3} {incr round} {
    set nets [violating_nets $report]
    puts "route_clean: [llength $nets] nets in violation after round [expr {$round - 1}]"
    if {[llength $nets] == 0} break
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route_clean: $name is in the report but not in the design" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    route_design $report
}
puts "route_clean: [llength [violating_nets $report]] nets in violation at the end"

# ANTENNAS

# Diodes placed at global route do not cover every routed wire, and rerouted
# nets can break the rules again. The router's own check decides, diodes go
# where it finds a violation, and the touched nets are routed again.
set round 0
while {[check_antennas] && $round < 3} {
    repair_antennas
    route_design $report
    incr round
}
puts "route_clean: [llength [violating_nets $report]] nets in violation after the antenna rounds"

write_db $db_dir/10_clean.odb
