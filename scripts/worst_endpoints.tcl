# Usage: ENDPOINTS_DB=build/acq/8_groute.odb [ENDPOINTS_SPEF=ss.spef] [ENDPOINTS_COUNT=200]
#        openroad -no_init -exit scripts/worst_endpoints.tcl
source flow/settings.tcl
source flow/common.tcl

if {![info exists ::env(ENDPOINTS_DB)] || ![file readable $::env(ENDPOINTS_DB)]} {
    puts "FAIL: set ENDPOINTS_DB to a readable database"
    exit 1
}
set count [expr {[info exists ::env(ENDPOINTS_COUNT)] ? $::env(ENDPOINTS_COUNT) : 200}]
open_stage $::env(ENDPOINTS_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# A routed database is judged on a given extraction, a globally routed one on
# its guides.
if {[info exists ::env(ENDPOINTS_SPEF)]} {
    read_spef -corner slow $::env(ENDPOINTS_SPEF)
    set source [file tail $::env(ENDPOINTS_SPEF)]
} else {
    estimate_parasitics -global_routing
    set source "global route estimate"
}

# WORST ENDPOINTS AT SS

# A class is the startpoint's register without its bit index.
set paths [find_timing_paths -path_delay max -corner slow -group_path_count $count -endpoint_path_count 1]
if {[llength $paths] == 0} {
    puts "FAIL: no setup path found"
    exit 1
}
set classes {}
puts "endpoints: [llength $paths] worst setup endpoints at ss, $source"
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    regsub {(\[[0-9]+\])?(\$_[A-Z0-9_]+)?(/[A-Z_]+)?$} $start {} class
    puts [format "endpoint %8.3f  %-60s %s" $slack $start $end]
    if {![dict exists $classes $class]} { dict set classes $class [list $slack 0] }
    dict set classes $class [list [lindex [dict get $classes $class] 0] [expr {[lindex [dict get $classes $class] 1] + 1}]]
}
puts "classes: worst slack, endpoints among these, startpoint register"
dict for {class entry} $classes {
    puts [format "class %8.3f %5d  %s" {*}$entry $class]
}
