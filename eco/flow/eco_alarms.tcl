source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

# The late change on release 1.2's final database, in metal alone: a spare
# AND2 between the ignored-alarm logic and the D input of ignored_event_q,
# its other input on the armed register's output. No cell is added, moved or
# resized, and no repair, buffer, diode or placement step runs.
foreach name {ECO_DIR ECO_BASE_SPEF} {
    if {![info exists ::env($name)]} { error "eco_alarms: set $name" }
}
set eco_dir $::env(ECO_DIR)
open_stage $db_dir/11_final.odb
read_spef -corner slow $::env(ECO_BASE_SPEF)
set block [ord::get_db_block]
set scene [sta::find_scene slow]

# NETS AND DRIVERS

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "eco_alarms: [$net getName] has no driver"
}

proc register_on {net_name pin} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} { error "eco_alarms: no net $net_name" }
    set found {}
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
            lappend found [$iterm getInst]
        }
    }
    if {[llength $found] != 1} { error "eco_alarms: [llength $found] registers with $pin on $net_name, not one" }
    return [lindex $found 0]
}

# The counted event's register by its output, the armed register by its
# next state. The tap is the armed register's output: armed_d's driver, an
# o21ai_0, is over 75% of its capacitance limit with the branch to any group.
set event_register [register_on u_ctrl.ignored_event_q Q]
set armed_register [register_on u_ctrl.armed_d D]
set event_pin [$event_register findITerm D]
set event_net [$event_pin getNet]
set event_driver [driver_of $event_net]
set armed_net [[$armed_register findITerm Q] getNet]
set armed_driver [$armed_register findITerm Q]
set next_net [[$armed_register findITerm D] getNet]
set next_driver [driver_of $next_net]

# LOADS

# Capacitance limits at ss from the cells' Liberty.
set channel [open [dict get $corner_libs slow]]
set liberty [read $channel]
close $channel
proc max_capacitance {master pin} {
    global liberty
    set start [string first "cell (\"$master\")" $liberty]
    set start [string first "pin (\"$pin\")" $liberty $start]
    if {$start < 0} { error "eco_alarms: no $master/$pin in the Liberty" }
    set end [string first "pin (" $liberty [expr {$start + 5}]]
    if {![regexp {max_capacitance : ([0-9.eE+-]+)} [string range $liberty $start $end] -> limit]} {
        error "eco_alarms: $master/$pin has no max_capacitance"
    }
    return [expr {$limit * 1e3}]
}

proc pin_capacitance {iterm} {
    set inst [$iterm getInst]
    set pin [lindex [get_lib_pins [[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    return [expr {[get_property $pin capacitance] * 1e3}]
}

proc load_of {net} {
    global scene
    return [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e15}]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc manhattan {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# New wire is costed at met3's 0.215 fF/um, the highest of met1 to met4 in
# the platform's wire model, on the Manhattan length from pin to pin.
set wire_ff_per_um 0.215
set load_bound 0.75

set drivers [list armed_d $next_driver $next_net armed_q $armed_driver $armed_net \
    ignored_event $event_driver $event_net]
set present {}
puts "eco_alarms: tap candidates at ss, from $::env(ECO_BASE_SPEF)"
foreach {role driver net} $drivers {
    set master [[$driver getInst] getMaster]
    set limit [max_capacitance [$master getName] [[$driver getMTerm] getName]]
    set load [load_of $net]
    dict set present $role [list $driver $limit $load]
    puts [format "eco_alarms: %-13s %-22s %-32s %5.1f fF of %5.1f (%2.0f%%)" $role [$net getName] \
        "[[$driver getInst] getName]/[[$driver getMTerm] getName] [string map {sky130_fd_sc_hd__ {}} [$master getName]]" \
        $load $limit [expr {100 * $load / $limit}]]
}

# GROUP

# Every group is costed with the three branches that the change draws: the
# tapped net to the spare's B input, the event's driver to its A input, and
# its output to the register. Only the event's net loses its old wire. A
# group is taken only if every driver stays within the bound, and of those,
# the one whose most loaded driver is lightest.
set groups {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(g[0-9]+)_and2_0$} [$inst getName] -> group]} { dict set groups $group $inst }
}
if {[dict size $groups] == 0} { error "eco_alarms: no spare AND2 found" }
set event_point [pin_centre $event_pin]
set table [list "group,tap,tap_wire_um,tap_load_ff,tap_limit_ff,event_wire_um,event_load_ff,event_limit_ff,output_wire_um,output_load_ff,output_limit_ff,worst_share"]
set best ""
set best_share 1e9
dict for {group spare} $groups {
    set a_pin [$spare findITerm A]
    set b_pin [$spare findITerm B]
    set x_pin [$spare findITerm X]
    set output_limit [max_capacitance [[$spare getMaster] getName] X]
    foreach tap {armed_d armed_q} {
        lassign [dict get $present $tap] driver limit load
        set tap_wire [manhattan [pin_centre $driver] [pin_centre $b_pin]]
        set tap_load [expr {$load + $wire_ff_per_um * $tap_wire + [pin_capacitance $b_pin]}]
        lassign [dict get $present ignored_event] event_drive event_limit
        set event_wire [manhattan [pin_centre $event_drive] [pin_centre $a_pin]]
        set event_load [expr {$wire_ff_per_um * $event_wire + [pin_capacitance $a_pin]}]
        set output_wire [manhattan [pin_centre $x_pin] $event_point]
        set output_load [expr {$wire_ff_per_um * $output_wire + [pin_capacitance $event_pin]}]
        set share [expr {max($tap_load / $limit, $event_load / $event_limit, $output_load / $output_limit)}]
        lappend table [format "%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.1f,%.3f" $group $tap \
            $tap_wire $tap_load $limit $event_wire $event_load $event_limit $output_wire $output_load $output_limit $share]
        if {$tap eq "armed_q" && $share <= $load_bound && $share < $best_share} {
            set best $group
            set best_share $share
        }
    }
}
set channel [open $eco_dir/12_alarms_groups.csv w]
puts $channel [join $table \n]
close $channel
if {$best eq ""} { error "eco_alarms: no spare group keeps every driver within [expr {100 * $load_bound}]% of its limit" }
foreach line [lsearch -all -inline -regexp $table "^$best,"] {
    puts "eco_alarms: chosen $line"
}

# EDIT

# The used spare and its group's tie net lose dont_touch for the edit, and
# the tie net gets it back afterwards. The spare's other inputs stay tied.
set spare [dict get $groups $best]
set tie_net [$block findNet spare_${best}_lo]
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0

set changed [list [$event_net getName] [$armed_net getName] [$tie_net getName]]
set before {}
foreach name $changed { dict set before $name [net_terms [$block findNet $name]] }

global_route -start_incremental
set output_net [odb::dbNet_create $block u_ctrl.ignored_event_armed]
[$spare findITerm A] disconnect
[$spare findITerm B] disconnect
$event_pin disconnect
[$spare findITerm A] connect $event_net
[$spare findITerm B] connect $armed_net
[$spare findITerm X] connect $output_net
$event_pin connect $output_net
lappend changed [$output_net getName]

$tie_net setDoNotTouch 1
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# From the incremental route alone, the output net broke the met2 side-area
# antenna rule at the register's D pin (ratio 663 against 400, trial L1). The
# long new nets therefore go to met3 and met4, as the closure ECO's changed
# nets do.
lift_long_nets 100
set_routing_layers -signal $signal_layers -clock $clock_layers

# Only the changed nets lack wires, so the router's ECO pass routes them and
# keeps every other net's wires. The clock trunk is the exception: left as it
# is, the router took it up 700 um from the change and left it partly
# extracted with two met4 minimum-area faults (trial L2). Its wire is
# therefore detached and the net marked special for the route, which the
# router passes over, and the wire is attached again afterwards (held on the
# net, it was lost in trial L6). Its guides go first, because the router
# stops on a special net with guides (DRT-0218, trial L3), and the route
# keeps the pins' stored access points, because the router's update of them
# crashes on a special net (trial L4).
set report $eco_dir/12_alarms_drc.rpt
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set held {}
foreach name [ruled_nets] {
    set net [$block findNet $name]
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    set wire [$net getWire]
    $wire detach
    $net setSpecial
    lappend held $net $wire
}
detailed_route -output_drc $report -verbose 1 -no_pin_access
foreach {net wire} $held {
    $net clearSpecial
    $wire attach $net
}
set faults [violating_nets $report]
if {[llength $faults] > 0} { error "eco_alarms: router violations on [join $faults {, }]" }

# ANTENNAS

# A new net gets no diode. A violation is reported and fails the stage, and
# the fix is in its layers.
set antenna_report $eco_dir/12_alarms_antenna.rpt
set pins [antenna_pins $antenna_report]
if {[llength $pins] > 0} { error "eco_alarms: [llength $pins] pins in antenna violation, see $antenna_report" }

# RECORD

set channel [open $eco_dir/12_alarms_spares.txt w]
puts $channel [$spare getName]
close $channel
set channel [open $eco_dir/12_alarms_nets.txt w]
foreach name $changed {
    set net [$block findNet $name]
    set was [expr {[dict exists $before $name] ? [llength [dict get $before $name]] : 0}]
    puts $channel [format "%s %d %d" $name $was [llength [net_terms $net]]]
}
close $channel
puts "eco_alarms: [$spare getName] used, nets changed: [join $changed {, }]"

write_db $eco_dir/12_alarms.odb
write_def $eco_dir/12_alarms.def
