proc fail {message} {
    puts "power-cts: FAIL, $message"
    exit 1
}

foreach name {CTS_POWER_DB CTS_POWER_ACTIVITY CTS_POWER_REPORT} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
}
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set sram_lib build/kit/$sram_master.lib
set inputs [list $::env(CTS_POWER_DB) $::env(CTS_POWER_ACTIVITY) $cell_lib $sram_lib $platform_dir/setRC.tcl \
    constraints/acq_func.sdc]
foreach path $inputs {
    if {![file readable $path]} { fail "missing $path" }
}

# LIBRARIES AND DATABASE

# flow/settings.tcl is not sourced, since it raises the thread count to 8.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(CTS_POWER_DB)
set_cmd_units -time ns -capacitance pF

# PORT DRIVERS AND LOADS

# Only the port groups and the driver and load lines of the functional
# constraints are run, so no clock is defined and every pin keeps the
# activity given below.
set sdc [open constraints/acq_func.sdc]
set text [string map [list "\\\n" " "] [read $sdc]]
close $sdc
set drivers 0
set loads 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*set\s+\w+\s+\[get_ports\s} $line]} {
        eval $line
    } elseif {[regexp {^\s*set_driving_cell\s} $line]} {
        eval $line
        incr drivers
    } elseif {[regexp {^\s*set_load\s} $line]} {
        eval $line
        incr loads
    }
}
if {$drivers == 0 || $loads == 0} {
    fail "constraints/acq_func.sdc gave $drivers set_driving_cell and $loads set_load lines"
}
if {[llength [all_clocks]] != 0} { fail "a clock is defined: [get_full_name [all_clocks]]" }

# PARASITICS

source $platform_dir/setRC.tcl
estimate_parasitics -placement

# ACTIVITY

set activity_file [open $::env(CTS_POWER_ACTIVITY)]
set duration 0.0
set toggles [dict create]
set high [dict create]
set in_table 0
while {[gets $activity_file line] >= 0} {
    set fields [split $line " "]
    if {$in_table} {
        if {[llength $fields] != 4} { fail "unreadable activity line: $line" }
        dict set toggles [lindex $fields 0] [lindex $fields 1]
        dict set high [lindex $fields 0] [lindex $fields 2]
    } elseif {$fields eq {net toggles high_ns high_cycles}} {
        set in_table 1
    } elseif {[lindex $fields 0] eq "duration_ns"} {
        set duration [lindex $fields 1]
    }
}
close $activity_file
if {!$in_table || $duration <= 0.0} { fail "$::env(CTS_POWER_ACTIVITY) has no duration or no net table" }

# Escaped names lose their backslashes, as in the activity file. Densities
# are per ns.
set unmatched 0
foreach net [get_nets *] {
    set name [string map {\\ {}} [get_full_name $net]]
    if {![dict exists $toggles $name]} {
        incr unmatched
        continue
    }
    set density [expr {[dict get $toggles $name] / $duration}]
    set duty [expr {min(1.0, [dict get $high $name] / $duration)}]
    set pins [get_pins -quiet -of_objects $net]
    if {[llength $pins] > 0} { set_power_activity -pins $pins -density $density -duty $duty }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -density $density -duty $duty
        }
    }
}

# The count is taken from the timer, which names where each pin's activity
# came from. The run-time Liberty gives the SRAM outputs falling_edge arcs,
# and with no clock defined the timer leaves those outputs unknown whatever
# is set, and with them their loads and the buffers behind them. The line
# below says how many pins that costs.
proc behind_macro {net} {
    global sram_master
    for {set depth 0} {$depth < 8} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return 0 }
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {$master eq $sram_master} { return 1 }
        if {![regexp {__(clkbuf|buf)_\d+$} $master]} { return 0 }
        set net [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == input"]]
        if {$net eq "" || $net eq "NULL"} { return 0 }
    }
    return 0
}

set pin_count 0
set annotated 0
set on_macros 0
set unknown {}
foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
        incr pin_count
        if {[lindex [get_property $pin activity] 2] eq "user"} {
            incr annotated
            continue
        }
        lappend unknown "[get_full_name $pin] [get_full_name $net]"
        incr on_macros [behind_macro $net]
    }
}
if {$pin_count == 0} { fail "the database has no connected pins" }
set share [expr {100.0 * $annotated / $pin_count}]
puts [format "power-cts: %d of %d pins annotated (%.2f%%), %d of the others behind SRAM outputs, %d nets without activity" \
    $annotated $pin_count $share $on_macros $unmatched]
if {[info exists ::env(CTS_POWER_UNANNOTATED)]} {
    set listing [open $::env(CTS_POWER_UNANNOTATED) w]
    puts $listing [join $unknown "\n"]
    close $listing
}
if {$share < 95.0} {
    fail [format "only %d of %d pins (%.2f%%) got an activity from the workload run" $annotated $pin_count $share]
}

# CLOCK TREE

# With no clock defined the timer counts the tree as combinational, so the
# tree is traced from the clock ports through buffers, inverters, muxes and
# clock gates down to the flops and macros.
set tree [dict create]
set queue [get_nets -quiet {clk_core ring_clk scan_clk}]
if {[llength $queue] != 3} { fail "the clock ports' nets are not all found" }
set seen [dict create]
while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} continue
    dict set seen $net_name 1
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        set port [get_property $pin lib_pin_name]
        if {[regexp {__(sdlclkp|dlclkp)_} $master]} {
            if {$port ne "CLK"} continue
        } elseif {![regexp {__(clkbuf|buf|clkinv|inv|bufinv|clkdlybuf\w*|mux2)_\d+$} $master]} {
            continue
        }
        dict set tree [get_full_name $inst] $inst
        foreach output [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $output]
            if {$next ne "" && $next ne "NULL"} { lappend queue $next }
        }
    }
}
set tree_power 0.0
dict for {name inst} $tree {
    set tree_power [expr {$tree_power + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
}
set sinks 0
set reached 0
foreach pin [get_pins -quiet {*/CLK */clk0 */clk1}] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || $net eq "NULL"} continue
    incr sinks
    if {[dict exists $seen [get_full_name $net]]} { incr reached }
}

# REPORT

report_power > $::env(CTS_POWER_REPORT)
report_power
set groups [sta::design_power [sta::cmd_scene]]
if {[llength $groups] != 24} { fail "the timer gave [llength $groups] power figures, 24 expected" }
foreach {group index} {total 0 register 1 combinational 2 clock 3 macro 4} {
    set power($group) [expr {1000.0 * [lindex $groups [expr {4 * $index + 3}]] + 0.0}]
}
set srams 0
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] eq $sram_master} { incr srams }
}
set limit_total [expr {$power(total) + 5.0 * $srams}]
puts [format "power-cts: total %.2f mW (timer groups: clock network %.2f, register %.2f, combinational %.2f,\
    macro %.2f mW; clock tree traced from the ports %.2f mW in %d cells, reaching %d of %d clock pins),\
    %.2f mW with 5 mW for each of %d SRAMs" \
    $power(total) $power(clock) $power(register) $power(combinational) $power(macro) \
    [expr {1000.0 * $tree_power}] [dict size $tree] $reached $sinks $limit_total $srams]

