# Usage: HANDOFF_DB=build/acq/11_final.odb HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF=CORNER.spef \
#   HANDOFF_SDC=FILE HANDOFF_REPORT=FILE openroad -no_init -exit scripts/handoff_slack.tcl
source flow/settings.tcl
set_thread_count 4

foreach name {HANDOFF_DB HANDOFF_CORNER HANDOFF_SPEF HANDOFF_SDC HANDOFF_REPORT} {
    if {![info exists ::env($name)]} { error "set $name" }
}
foreach name {HANDOFF_DB HANDOFF_SPEF HANDOFF_SDC} {
    if {![file readable $::env($name)]} { error "$::env($name) is not readable" }
}
set spef $::env(HANDOFF_SPEF)

# SESSION

# As at sign-off: the SPEF read before and after the constraints, and the
# recovery, removal and clock gating checks counted.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$::env(HANDOFF_CORNER).lib
read_liberty $sram_lib
read_db $::env(HANDOFF_DB)
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
read_spef $spef
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# SLACKS

proc ns {seconds} {
    if {abs($seconds) > 1e-3} { return INF }
    return [format %.6f [expr {$seconds * 1e9}]]
}

set channel [open $::env(HANDOFF_REPORT) w]
puts $channel "helper [expr {[info commands ::at_mean_arrival] ne ""}]"
puts $channel "worst setup [ns [sta::worst_slack_cmd max]]"
puts $channel "worst hold [ns [sta::worst_slack_cmd min]]"

# A port's slack is that of the worst path through it, so a budget that
# moves shows here even when an inner path sets the block's worst slack.
set ports {}
foreach port [get_ports *] {
    if {[get_property $port direction] in {input output}} { dict set ports [get_full_name $port] $port }
}
foreach name [lsort [dict keys $ports]] {
    foreach {side property} {setup slack_max hold slack_min} {
        puts $channel "$side $name [get_property [dict get $ports $name] $property]"
    }
}
close $channel
puts "handoff_slack: wrote $::env(HANDOFF_REPORT)"
