# Usage: PATH_DB=build/acq/11_final.odb PATH_SPEF=ss.spef PATH_TO=pin [PATH_FROM=pin]
#        openroad -no_init -exit scripts/path_detail.tcl
source flow/settings.tcl
source flow/common.tcl

foreach name {PATH_DB PATH_SPEF PATH_TO} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
foreach name {PATH_DB PATH_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL: $name $::env($name) is not readable"
        exit 1
    }
}
open_stage $::env(PATH_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(PATH_SPEF)

set through [list -to [get_pins $::env(PATH_TO)]]
if {[info exists ::env(PATH_FROM)]} {
    lappend through -from [get_pins $::env(PATH_FROM)]
}
set paths [find_timing_paths -path_delay max -corner slow {*}$through]
if {[llength $paths] == 0} {
    puts "FAIL: no setup path to $::env(PATH_TO)"
    exit 1
}

# Where the driver and loads of each net on the path sit (origins in um).
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set seen {}
set path_pins {}
foreach point [get_property [lindex $paths 0] points] {
    lappend path_pins [get_property $point pin]
}
foreach pin $path_pins {
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set db_net [$block findNet $name]
    if {$db_net eq "NULL"} continue
    set places {}
    foreach iterm [$db_net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend places [format "%s(%.0f,%.0f)" [[$iterm getInst] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    set shown [lrange $places 0 5]
    if {[llength $places] > 6} {
        lappend shown "and [expr {[llength $places] - 6}] more"
    }
    puts [format "net %-50s %s" $name [join $shown " "]]
}

# The report comes last: it invalidates the path objects found above.
report_checks -path_delay max -corner slow {*}$through -fields {cap slew fanout} -format full_clock_expanded -digits 3

