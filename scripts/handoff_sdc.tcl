# Usage: HANDOFF_DB=build/acq/11_final.odb HANDOFF_CORNER=ss_100C_1v60 HANDOFF_SPEF=CORNER.spef \
#   HANDOFF_MODE=func HANDOFF_GRADE=acq HANDOFF_FILE=build/acq/views/acq_func_ss_100C_1v60.sdc \
#   openroad -no_init -exit scripts/handoff_sdc.tcl
source flow/settings.tcl
set_thread_count 4

foreach name {HANDOFF_DB HANDOFF_CORNER HANDOFF_SPEF HANDOFF_MODE HANDOFF_FILE HANDOFF_GRADE} {
    if {![info exists ::env($name)]} { error "set $name" }
}
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set spef $::env(HANDOFF_SPEF)
set sdc constraints/acq_$mode.sdc
foreach path [list $::env(HANDOFF_DB) $spef $sdc] {
    if {![file readable $path]} { error "$path is not readable" }
}

set text [read [set channel [open $sdc]]]
close $channel

# Early and late arrival of a clock's rising edge at a pin, in ns.
proc rise_arrival {pin clock side} {
    set found {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp "\\s$clock \\^ \\(clock prop\\)" [$path tag]]} continue
        lappend found [expr {[$path arrival] * 1e9}]
    }
    $paths finish
    if {![llength $found]} { error "$clock reaches [sta::get_full_name $pin] with no propagated rising edge" }
    return [tcl::mathfunc::$side {*}$found]
}

# ARRIVALS

# As at sign-off: one corner, the parasitics read before and after the
# constraints, and the clocks propagated. A mode without port budgets on the
# mean arrival needs no session.
set arrivals {}
if {[string first at_mean_arrival $text] >= 0} {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_db $::env(HANDOFF_DB)
    read_spef $spef
    set ::clock_tree_built 1
    uplevel #0 [list source $sdc]
    read_spef $spef
    sta::worst_slack_cmd max
}
foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    set words [set ::$variable]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        error "$variable is {$words}, not a clock with a reference pin"
    }
    set pin [lindex $words 3]
    set early [rise_arrival $pin $clock min]
    set late [rise_arrival $pin $clock max]
    dict set arrivals $variable [list $clock [sta::get_full_name $pin] $early $late]
    puts [format "%s: %s at %s, early %.6f, late %.6f ns" $variable $clock [sta::get_full_name $pin] $early $late]
}

# HAND-OFF COPY

# The grade's figures are written in as numbers, because a copy that read
# them from the environment would stop where they are unset and take another
# block's or grade's values where they are left over.
# A reference pin's early arrival bounds the -min delays and its late arrival
# the -max delays, for input and output delays alike. An output delay is a
# required time, so the arrival is taken off it.
set lines {}
set grade_note 0
foreach line [split [string trimright $text \n] \n] {
    if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} continue
    if {[string match "# One file serves both grades*" $line]} {
        set grade_note 1
        lappend lines "# The figures of the $::env(HANDOFF_GRADE) grade."
        continue
    }
    if {$grade_note} {
        if {[string match "#*" $line]} continue
        set grade_note 0
    }
    if {[regexp {^(\s*set\s+\w+\s+)\$(?:::)?env\((\w+)\)\s*$} $line -> head name]} {
        if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
            error "$name is not set to a number for the grade being written"
        }
        lappend lines "$head$::env($name) ;# $name"
        continue
    }
    if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]} $line -> variable]} {
        lassign [dict get $arrivals $variable] clock pin early late
        lappend lines "# $clock rising at $pin, the register nearest the mean arrival, at $corner" \
            [format "set %s_early %.6f" $variable $early] [format "set %s_late %.6f" $variable $late]
        continue
    }
    if {[regexp {^(\s*set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
            -> command direction variable side value rest]} {
        if {![dict exists $arrivals $variable]} { error "no arrival for $line" }
        set clock [lindex [dict get $arrivals $variable] 0]
        set sign [expr {$direction eq "input" ? "+" : "-"}]
        set bound [expr {$side eq "max" ? "late" : "early"}]
        lappend lines "$command -clock $clock -$side \[expr \{$value $sign \$${variable}_$bound\}\] $rest"
        continue
    }
    lappend lines $line
}
set copy [join $lines \n]\n

# The arrivals are those of the built tree, so the clocks are propagated
# without the flow's switch.
set switch "if {\[info exists ::clock_tree_built\] && \$::clock_tree_built} {\n    set_propagated_clock \[all_clocks\]\n}"
set copy [string map [list $switch {set_propagated_clock [all_clocks]}] $copy]

foreach variable [dict keys $arrivals] {
    if {[string first "\{*\}\$$variable" $copy] >= 0} { error "a use of \$$variable in $sdc is left unresolved" }
}
foreach word {clock_tree_built at_mean_arrival mean_clock_arrival clock_arrival /opt/signoff /sdc.tcl} {
    if {[string first $word $copy] >= 0} { error "the hand-off copy of $sdc still holds $word" }
}
if {[regexp {(::|\$)env\M} $copy]} { error "the hand-off copy of $sdc still reads the environment" }
set channel [open $::env(HANDOFF_FILE) w]
set target [expr {$mode eq "func" ? "grade $::env(HANDOFF_GRADE) at $corner" : $corner}]
puts $channel "# Written by scripts/handoff_sdc.tcl from $sdc for $target on $::env(HANDOFF_DB) and $spef."
puts -nonewline $channel $copy
close $channel
puts "handoff_sdc: wrote $::env(HANDOFF_FILE)"
