# Usage: REPORTS_DB=build/acq/11_final.odb REPORTS_SIGNOFF=build/signoff/acq REPORTS_DIR=build/acq/reports
#        REPORTS_MODE=func REPORTS_CORNER=ss_100C_1v60 openroad -no_init -exit scripts/handoff_reports.tcl
source flow/settings.tcl
set_thread_count 4

set corners {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}
set modes [dict create func $func_sdc shift $shift_sdc]

# Port groups as the interface document gives them. Clock ports carry no
# data path and are left out.
set clock_ports {clk_core ring_clk scan_clk}
set interfaces {
    front_end  {fe_*}
    controller {ctl_*}
    ring       {rst_ring_n ring_in_* ring_out_*}
    test       {rst_core_n test_mode scan_en scan_in* scan_out*}
}
set path_fields {slew cap input_pin net fanout}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc need_file {path what} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$what $path is missing or empty"
    }
}

# Slack and far end of the worst path found. A path object lives only until
# the next search, so it is read at once.
proc worst_path {direction port delay} {
    set path [lindex [find_timing_paths $direction $port -path_delay $delay] 0]
    if {$path eq ""} { return [list "no path" ""] }
    set far [get_property $path [expr {$direction eq "-from" ? "endpoint" : "startpoint"}]]
    return [list [format "%+.3f" [get_property $path slack]] [get_full_name $far]]
}

# INPUTS

foreach name {REPORTS_DB REPORTS_SIGNOFF REPORTS_DIR REPORTS_MODE REPORTS_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
set mode $::env(REPORTS_MODE)
set corner $::env(REPORTS_CORNER)
set signoff_dir $::env(REPORTS_SIGNOFF)
if {![dict exists $modes $mode]} {
    puts "FAIL: REPORTS_MODE $mode is none of [dict keys $modes]"
    exit 1
}
if {$corner ni $corners} {
    puts "FAIL: REPORTS_CORNER $corner is none of $corners"
    exit 1
}
set spef [expr {[info exists ::env(REPORTS_SPEF)] ? $::env(REPORTS_SPEF) : "$signoff_dir/parasitics/$corner.spef"}]
set cell_lib $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
set sdc [dict get $modes $mode]

need_file $::env(REPORTS_DB) "database"
need_file $spef "SPEF"
need_file $cell_lib "Liberty"
need_file $sram_lib "SRAM Liberty"
need_file $sdc "constraints"

# The hand-off takes these from the sign-off run as they are.
need_file $signoff_dir/report.json "sign-off report"
foreach net {VDD VSS} {
    need_file $signoff_dir/ir/$net.log "static IR-drop report"
}
foreach name {setup.rpt hold.rpt max_slew.rpt max_capacitance.rpt} {
    need_file $signoff_dir/timing/$mode/$corner/$name "sign-off timing report"
}
if {$failures} {
    puts "handoff_reports: $failures inputs missing"
    exit 1
}

set out_dir $::env(REPORTS_DIR)/$mode/$corner
file mkdir $out_dir
file delete {*}[glob -nocomplain $out_dir/*]

# SESSION

# Only this corner's cell library is loaded, because with several corners in
# one session the fast corner was timed with slow delays.
read_liberty $cell_lib
read_liberty $sram_lib
read_db $::env(REPORTS_DB)

# The SPEF comes before the constraints, because the port budgets refer to
# the register nearest the mean clock arrival, and that register is chosen
# when the constraints are read.
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc
sta::with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "no annotation count after reading $spef"
} elseif {$partial > 0} {
    fail "$partial drivers are only partly annotated by $spef"
}

# WORST PATHS

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields $path_fields -digits 3 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded \
    -fields $path_fields -digits 3 > $out_dir/hold.rpt
foreach name {setup hold} {
    set channel [open $out_dir/$name.rpt]
    set text [read $channel]
    close $channel
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
        fail "$out_dir/$name.rpt holds no path"
    }
}

# PORT PATHS

set covered {}
foreach {interface patterns} $interfaces {
    set names {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            lappend names [get_full_name $port]
        }
    }
    set ports {}
    foreach name [lsort -dictionary -unique $names] {
        lappend ports [get_ports $name]
        lappend covered $name
    }
    if {![llength $ports]} {
        fail "interface $interface has no port"
        continue
    }
    set inputs {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
    }

    set channel [open $out_dir/ports_$interface.rpt w]
    puts $channel "$interface ports, mode $mode, corner $corner, [file tail $spef]"
    puts $channel ""
    puts $channel [format "%-22s %-4s %9s %9s  %s" port dir setup hold "far end of the worst setup path"]
    foreach port $ports {
        set name [get_full_name $port]
        set direction [expr {$port in $inputs ? "in" : "out"}]
        set search [expr {$port in $inputs ? "-from" : "-to"}]
        lassign [worst_path $search $port max] setup far
        lassign [worst_path $search $port min] hold
        puts $channel [format "%-22s %-4s %9s %9s  %s" $name $direction $setup $hold $far]
    }
    close $channel

    # The worst input and output path of the interface in each direction,
    # in full.
    foreach {from_to list} [list -from $inputs -to $outputs] {
        if {![llength $list]} continue
        foreach delay {max min} {
            report_checks $from_to $list -path_delay $delay -format full_clock_expanded -fields $path_fields \
                -digits 3 >> $out_dir/ports_$interface.rpt
        }
    }
}
foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name in $covered || $name in $clock_ports || [[$bterm getNet] getSigType] in {POWER GROUND}} continue
    fail "port $name is in no interface group"
}

# SUMMARY

set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set setup_tns [total_negative_slack -max]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
set summary [format "%-5s %-12s setup %+.3f ns  TNS %.3f ns  hold %+.3f ns  failing endpoints %d setup, %d hold" \
    $mode $corner $setup_slack $setup_tns $hold_slack $setup_failing $hold_failing]
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
puts "summary: $summary"

if {$failures} {
    puts "handoff_reports: $mode $corner: $failures failures"
    exit 1
}
puts "handoff_reports: $mode $corner written to $out_dir"
