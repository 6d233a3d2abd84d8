# Usage: CLASSES_DB=build/acq/11_final.odb [CLASSES_SPEF=ss.spef] CLASSES_MODE=func CLASSES_FILE=classes.csv
#        [CLASSES_LIMIT=20000] openroad -no_init -exit scripts/failing_classes.tcl
source flow/settings.tcl
source flow/common.tcl

foreach name {CLASSES_DB CLASSES_MODE CLASSES_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
foreach name {CLASSES_DB CLASSES_SPEF} {
    if {[info exists ::env($name)] && ![file readable $::env($name)]} {
        puts "FAIL: $name $::env($name) is not readable"
        exit 1
    }
}
set modes [dict create func $func_sdc shift $shift_sdc]
set mode $::env(CLASSES_MODE)
if {![dict exists $modes $mode]} {
    puts "FAIL: CLASSES_MODE $mode is none of [dict keys $modes]"
    exit 1
}
set limit [expr {[info exists ::env(CLASSES_LIMIT)] ? $::env(CLASSES_LIMIT) : 20000}]

# A routed database is judged on its extraction with its clock tree, a placed
# one on wires estimated from placement with ideal clocks.
open_stage $::env(CLASSES_DB) [dict get $modes $mode]
if {[info exists ::env(CLASSES_SPEF)]} {
    set ::clock_tree_built 1
    read_sdc [dict get $modes $mode]
    read_spef -corner slow $::env(CLASSES_SPEF)
    set source [file tail $::env(CLASSES_SPEF)]
} else {
    estimate_parasitics -placement
    set source "placement estimate"
}

# KINDS OF ENDS

# The SRAM gives its read data after the falling edge, so a path from one of
# its pins is a read. A clock gate's enable is its GATE pin, and a flop's
# asynchronous reset is timed for recovery.
proc end_kind {pin role} {
    global sram_master
    if {[get_property $pin is_port]} { return port }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$master eq $sram_master} {
        return [expr {$role eq "start" ? "sram_read" : "sram_write"}]
    }
    if {[string match *dlclkp* $master] && [get_property $pin lib_pin_name] eq "GATE"} {
        return gate_enable
    }
    if {$role eq "end" && [get_property $pin lib_pin_name] in {RESET_B SET_B}} {
        return reset
    }
    return register
}

proc unit_of {pin} {
    if {[get_property $pin is_port]} { return port }
    set name [get_full_name [get_cells -of_objects $pin]]
    return [lindex [split $name .] 0]
}

# FAILING ENDPOINTS AT SS

set paths [find_timing_paths -path_delay max -corner slow -group_path_count $limit -endpoint_path_count 1 -slack_max 0.0]
if {[llength $paths] >= $limit} {
    puts "FAIL: $limit failing endpoints or more, raise CLASSES_LIMIT"
    exit 1
}
set classes {}
foreach path $paths {
    set slack [get_property $path slack]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set class [list [unit_of $end] [end_kind $start start] [end_kind $end end]]

    # Logic depth counts the cells between launch and capture.
    set cells {}
    foreach point [lrange [get_property $path points] 1 end-1] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
        lappend cells [get_property [get_cells -of_objects $pin] ref_name]
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [dict create worst $slack count 0]
    }
    if {$slack <= [dict get $classes $class worst]} {
        dict set classes $class worst $slack
        dict set classes $class start [get_full_name $start]
        dict set classes $class end [get_full_name $end]
        dict set classes $class cells $cells
    }
    dict set classes $class count [expr {[dict get $classes $class count] + 1}]
}

set out [open $::env(CLASSES_FILE) w]
puts $out "mode,unit,start_kind,end_kind,worst_ns,endpoints,depth,worst_start,worst_end,worst_cells"
dict for {class entry} $classes {
    lassign $class unit start_kind end_kind
    set cells [lmap cell [dict get $entry cells] { regsub {^sky130_fd_sc_hd__} $cell {} }]
    puts $out [format "%s,%s,%s,%s,%.3f,%d,%d,%s,%s,%s" $mode $unit $start_kind $end_kind [dict get $entry worst] \
        [dict get $entry count] [llength $cells] [dict get $entry start] [dict get $entry end] [join $cells " "]]
}
close $out
puts "failing_classes: $mode, [llength $paths] failing endpoints at ss ($source) in [dict size $classes] classes, $::env(CLASSES_FILE)"
