source flow/settings.tcl

# The ECO runs once for each mode, functional first, because the two modes'
# constraints can't be loaded in one session. Shift mode repairs hold only.
# A round repairs on the extracted wires, lifts the long changed nets to
# met3 and met4 (flow/route_eco.tcl), routes what it changed, routes the
# result again until the router leaves no violation, repairs antennas, and
# extracts and times the result; a second round runs only if that still
# misses. Each step runs in an OpenROAD session of its own
# (flow/eco_step.tcl). The functional ECO's route ends at 140 violations,
# and stays there however often the router runs in that session, in a
# session that read the repaired database too, and with the 51 nets torn up
# (run B2); a session that reads the routed database finds none of them when
# it starts, and finishes clean (run B1's clean-up stage).
set mode $::env(ECO_MODE)
set start [dict get {func 9_droute shift 10_eco} $mode]
set result [dict get {func 10_eco shift 10_eco_shift} $mode]
set repaired $db_dir/${result}_repaired.odb
set lifted $db_dir/${result}_lifted.odb
set routed $db_dir/${result}_routed.odb
set cleaned $db_dir/${result}_clean.odb
set report $db_dir/${result}_drc.rpt

proc run_session {script settings} {
    dict for {name value} $settings { set ::env($name) $value }
    exec openroad -no_init -exit -threads 8 $script >@ stdout 2>@ stderr
}

# A step whose router stops on DRT-0206 names the broken net only in its
# output (flow/route_eco.tcl), so the step's output also goes to a file, and
# the step runs again from the same database with the named nets' wires
# destroyed first.
proc step {name settings} {
    global mode db_dir
    set settings [dict merge [list ECO_STEP $name ECO_MODE $mode ECO_OPEN_NETS ""] $settings]
    set output $db_dir/eco_step.out
    for {set attempt 1} {$attempt <= 3} {incr attempt} {
        dict for {key value} $settings { set ::env($key) $value }
        if {![catch {exec openroad -no_init -exit -threads 8 flow/eco_step.tcl |& tee $output >@ stdout 2>@ stderr} message]} return
        set channel [open $output]
        set text [read $channel]
        close $channel
        set open [dict get $settings ECO_OPEN_NETS]
        foreach {line net} [regexp -all -inline {checkConnectivity break, net (\S+)} $text] {
            if {$net ni $open} { lappend open $net }
        }
        if {$open eq [dict get $settings ECO_OPEN_NETS]} { error "eco: step $name failed: $message" }
        puts "eco: step $name stopped on the open nets $open, and runs again"
        dict set settings ECO_OPEN_NETS $open
    }
    error "eco: step $name still stops after [expr {$attempt - 1}] attempts"
}

# Extraction for both corners, then the slack of a mode (this ECO's unless
# named) and the pins over the slew and capacitance limits, which the check
# step writes.
proc timed {db stem {check_mode ""} {extract 1}} {
    global db_dir result mode
    if {$check_mode eq ""} { set check_mode $mode }
    if {$extract} { run_session flow/extract.tcl [list EXTRACT_DB $db EXTRACT_STEM $stem] }
    set status $db_dir/${result}_slack.txt
    file delete $status
    step check [list ECO_DB $db ECO_STEM $stem ECO_STATUS $status ECO_MODE $check_mode]
    set channel [open $status]
    set figures [read $channel]
    close $channel
    if {[llength $figures] != 4} { error "eco: no slack in $status" }
    lassign $figures setup hold slews capacitances
    foreach value $figures {
        if {![string is double -strict $value]} { error "eco: no slack in $status" }
    }
    puts "eco: $db in $check_mode mode: worst setup slack $setup ns, worst hold slack $hold ns,\
        $slews pins over the slew limit, $capacitances over the capacitance limit"
    return [expr {$hold >= 0 && ($check_mode eq "shift" || $setup >= 0) && $slews == 0 && $capacitances == 0}]
}

set db $db_dir/$start.odb
set stem $db_dir/$start
set met [timed $db $stem]
set round 0
while {!$met && $round < 2} {
    incr round
    puts "eco: round $round"
    step repair [list ECO_DB $db ECO_STEM $stem ECO_OUT $repaired]
    step lift [list ECO_DB $repaired ECO_OUT $lifted]
    step route [list ECO_DB $lifted ECO_OUT $routed ECO_REPORT $report]
    step clean [list ECO_DB $routed ECO_OUT $cleaned ECO_REPORT $report]
    set db $cleaned
    set stem $db_dir/$result
    set met [timed $db $stem]
}
if {$round == 0} {
    # Timing met on arrival: the antennas still get their rounds.
    step clean [list ECO_DB $db ECO_OUT $cleaned ECO_REPORT $report]
    set met [timed $cleaned $db_dir/$result]
}
# The shift ECO's repairs also resize and route again nets that functional
# paths use. On run D13's databases a decoder net, lifted to met3 and met4
# after one of its loads was resized, gained 0.04 pF on a nand2_2 and took
# functional setup from +0.171 to -0.029 ns. Functional mode is therefore timed on the
# shift ECO's result, and a functional round repairs it if it misses.
if {$mode eq "shift"} {
    set func_met [timed $cleaned $db_dir/$result func 0]
    if {!$func_met} {
        puts "eco: functional round after the shift ECO"
        step repair [list ECO_MODE func ECO_DB $cleaned ECO_STEM $db_dir/$result ECO_OUT $repaired]
        step lift [list ECO_DB $repaired ECO_OUT $lifted]
        step route [list ECO_DB $lifted ECO_OUT $routed ECO_REPORT $report]
        step clean [list ECO_DB $routed ECO_OUT $cleaned ECO_REPORT $report]
        set met [timed $cleaned $db_dir/$result]
        set func_met [timed $cleaned $db_dir/$result func 0]
    }
    set met [expr {$met && $func_met}]
}

# The result takes its name only now, so that a failed step leaves the
# databases before it in place rather than to make's clean-up.
file rename -force $cleaned $db_dir/$result.odb
file delete $repaired $lifted $routed
puts "eco: $mode mode [expr {$met ? {met} : {still missed}}] after $round rounds"
