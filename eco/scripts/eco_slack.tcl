# Usage: SLACK_DB=build/acq_eco/12_alarms.odb SLACK_SPEF=ss_100C_1v60.spef SLACK_CORNER=ss_100C_1v60 \
#   SLACK_MODE=func SLACK_LABEL=eco openroad -no_init -exit scripts/eco_slack.tcl
source flow/settings.tcl
set_thread_count 4

foreach name {SLACK_DB SLACK_SPEF SLACK_CORNER SLACK_MODE SLACK_LABEL} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
foreach name {SLACK_DB SLACK_SPEF} {
    if {![file readable $::env($name)]} {
        puts "FAIL: $name $::env($name) is not readable"
        exit 1
    }
}
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set sdc [dict get [list func $func_sdc shift $shift_sdc] $mode]

# SESSION

# One corner's cell library, the SPEF before the constraints, as in the
# hand-off reports.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(SLACK_DB)
read_spef $::env(SLACK_SPEF)
set ::clock_tree_built 1
read_sdc $sdc
set block [ord::get_db_block]

# PINS OF THE CHANGE

# The two registers by their nets, and on the changed database the spare
# gate between them.
proc register_pin {net_name pin} {
    set net [[ord::get_db_block] findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL: no net $net_name"
        exit 1
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq $pin && [[[$iterm getInst] getMaster] isSequential]} {
            return [$iterm getInst]
        }
    }
    puts "FAIL: no register with $pin on $net_name"
    exit 1
}
set event_register [[register_pin u_ctrl.ignored_event_q Q] getName]
set armed_register [[register_pin u_ctrl.armed_d D] getName]
set pins [list event_d $event_register/D armed_d $armed_register/D armed_q $armed_register/Q]
set gate [$block findNet u_ctrl.ignored_event_armed]
if {$gate ne "NULL"} {
    foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
            set spare [[$iterm getInst] getName]
            lappend pins spare_a $spare/A spare_b $spare/B spare_x $spare/X
        }
    }
}

# One line a pin: setup and hold slack, slew, and for an output its load.
set scene [sta::find_scene [lindex [sta::scenes] 0]]
foreach {role name} $pins {
    set pin [get_pins $name]
    set line [format "%s,%s,%s,%s,%s,%.4f,%.4f,%.4f" $::env(SLACK_LABEL) $mode $corner $role $name \
        [get_property $pin slack_max] [get_property $pin slack_min] [get_property $pin slew_max]]
    if {[get_property $pin direction] eq "output"} {
        append line [format ",%.2f" [expr {[[get_nets -of_objects $pin] capacitance $scene max] * 1e15}]]
    } else {
        append line ","
    }
    puts "eco_slack: $line"
}
