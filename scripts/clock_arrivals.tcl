# Usage: CLOCK_DB=build/acq/11_final.odb CLOCK_SPEF=ss.spef CLOCK_ARRIVALS=out.csv
#        openroad -no_init -exit scripts/clock_arrivals.tcl
source flow/settings.tcl
source flow/common.tcl

foreach name {CLOCK_DB CLOCK_SPEF CLOCK_ARRIVALS} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
foreach name {CLOCK_DB CLOCK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL: $name $::env($name) is not readable"
        exit 1
    }
}
open_stage $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(CLOCK_SPEF)

set dbu [[ord::get_db_block] getDefUnits]
set pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {![[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
        lappend pins $pin
    }
}
set pins [concat $pins [get_pins -hier {*u_macro/clk0 *u_macro/clk1}]]
set channel [open $::env(CLOCK_ARRIVALS) w]
puts $channel "pin,arrival_ns,x_um,y_um,driver"
set count 0
foreach pin $pins {
    set db_pin [sta::sta_to_db_pin $pin]
    set latency [get_property $pin arrival_max_rise]
    # An SRAM port without a clock (a tied clk1) has no arrival, and is
    # left out as the clock check leaves it out.
    if {![string is double -strict $latency] || abs($latency) > 1e6} {
        puts "clock_arrivals: no arrival at [get_full_name $pin], left out"
        continue
    }
    set location [[$db_pin getInst] getLocation]
    set driver ""
    set net [$db_pin getNet]
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
    }
    puts $channel [format "%s,%.4f,%.2f,%.2f,%s" [get_full_name $pin] $latency \
        [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}] $driver]
    incr count
}
close $channel
if {$count == 0} {
    puts "FAIL: no clk_core sink found"
    exit 1
}
puts "clock_arrivals: $count sinks written to $::env(CLOCK_ARRIVALS)"
