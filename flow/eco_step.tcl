source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

# One step of the ECO stage (flow/eco.tcl), named by ECO_STEP:
#   check   times ECO_DB on the SPEF pair ECO_STEM in mode ECO_MODE and
#           writes "setup hold slews capacitances" (slacks in ns, then the
#           pins over the slew and capacitance limits) to ECO_STATUS
#   repair  repairs ECO_DB on those parasitics and saves ECO_OUT, with the
#           changed nets unrouted
#   lift    gives the changed long nets of ECO_DB a global route on met3
#           and met4 and saves ECO_OUT
#   route   routes the nets of ECO_DB that have no wires and saves ECO_OUT,
#           violations and all
#   clean   routes ECO_DB again until the router leaves no violation, runs
#           the antenna rounds and saves ECO_OUT
# The route and clean steps first destroy the wires of the nets in
# ECO_OPEN_NETS, which an earlier attempt of the step found open.
set step $::env(ECO_STEP)
set mode $::env(ECO_MODE)

# Nets that a repair makes or changes have no extracted parasitics. Without
# an estimate the resizer timed them with no wire at all (EST-0027): run
# B3's first functional round, which the repair put at +0.09 ns, came out
# of extraction at -0.44 ns. With estimate set, every net first gets a
# placement estimate and the SPEF then replaces it on the nets that it
# names, so that only the nets that the repair touches are estimated. The
# wire is met1's resistance and capacitance in the platform's setRC.tcl,
# scaled by 1.4: on B3's first-round database the long nets of the worst
# path were routed 1.2 to 1.75 times their bounding box, mostly on met1 and
# met2, and at 1.4 the estimate still put that path 0.8 ns better than
# extraction did (+0.36 against -0.44 ns). Since the lift step puts the
# long changed nets on met3 and met4, the met1 figure errs on the slow side
# for them.
proc open_timed {{estimate 0}} {
    global mode func_sdc shift_sdc
    set ::clock_tree_built 1
    open_stage $::env(ECO_DB) [dict get [list func $func_sdc shift $shift_sdc] $mode]
    set_propagated_clock [all_clocks]
    if {$estimate} {
        set_wire_rc -signal -resistance [expr {8.929e-04 * 1.4}] -capacitance [expr {1.72375e-04 * 1.4}]
        estimate_parasitics -placement
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(ECO_STEM)_$corner.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
}

# Nets of two or more pins without wires: those the repair changed.
proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}

switch $step {
    check {
        open_timed
        set channel [open $::env(ECO_STATUS) w]
        puts $channel "[sta::worst_slack -max] [sta::worst_slack -min]\
            [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]"
        close $channel
    }
    repair {
        open_timed 1
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        # Both modes repair slew and capacitance, since the antenna rounds
        # of either can load a net with diodes (run B2: 265 pins over the
        # slew limit after the functional ECO's rounds, worst 1.573 ns
        # against 1.5 on a net that took nine diodes). The margins leave room
        # for those diodes, as at the global route. The setup margin covers
        # what the routes and antenna rounds after the repair take: B2's
        # first round left +0.09 ns and ended at -0.049 ns.
        eco_edit {
            repair_design -slew_margin 25 -cap_margin 25
            if {$mode eq "func"} {
                repair_timing -setup -setup_margin 0.15 -repair_tns 100
            }
            repair_timing -hold -hold_margin 0.05
        } "" 0
        write_db $::env(ECO_OUT)
    }
    lift {
        open_stage $::env(ECO_DB)
        lift_long_nets 100
        write_db $::env(ECO_OUT)
    }
    route {
        open_stage $::env(ECO_DB)
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        reroute_nets $::env(ECO_OPEN_NETS) "was left open by an earlier attempt"
        set unrouted [unrouted_nets]
        puts "eco: $unrouted nets to route"
        if {$unrouted > 0} {
            route_changed $::env(ECO_REPORT)
            puts "eco: [llength [violating_nets $::env(ECO_REPORT)]] nets in violation after the route"
        }
        write_db $::env(ECO_OUT)
    }
    clean {
        open_stage $::env(ECO_DB)
        set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
        reroute_nets $::env(ECO_OPEN_NETS) "was left open by an earlier attempt"
        route_clean $::env(ECO_REPORT)
        antenna_rounds $::env(ECO_REPORT)
        write_db $::env(ECO_OUT)
    }
    default { error "eco: unknown step $step" }
}
