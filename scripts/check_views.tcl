# Usage: VIEWS_DIR=build/acq/views VIEWS_DB=build/acq/11_final.odb VIEWS_SPEF_DIR=build/signoff/acq/parasitics \
#   openroad -no_init -exit scripts/check_views.tcl
set corners {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc same_set {what expected found} {
    set missing {}
    set extra {}
    foreach name $expected { if {$name ni $found} { lappend missing $name } }
    foreach name $found { if {$name ni $expected} { lappend extra $name } }
    if {[llength $missing] || [llength $extra]} {
        fail "$what: missing [lrange $missing 0 9], extra [lrange $extra 0 9]"
    } else {
        puts "ok: $what, [llength $found] pins"
    }
}

foreach name {VIEWS_DIR VIEWS_DB VIEWS_SPEF_DIR} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
set views_dir $::env(VIEWS_DIR)

# FILES

set view_files {acq.lef acq.v acq.gds}
foreach {role corner} $corners {
    lappend view_files acq_$corner.lib acq_shift_$corner.lib acq_$corner.spef acq_func_$corner.sdc acq_shift_$corner.sdc
}
foreach name $view_files {
    set path $views_dir/$name
    if {![file isfile $path] || ![file readable $path] || [file size $path] == 0} {
        fail "$path is missing, unreadable or empty"
    }
}
if {$failures} {
    puts "views: $failures failures"
    exit 1
}

# PARASITICS

proc same_bytes {first second} {
    if {[file size $first] != [file size $second]} { return 0 }
    set channels [list [open $first rb] [open $second rb]]
    set same 1
    while {$same} {
        lassign [lmap channel $channels { read $channel 1048576 }] left right
        if {$left ne $right} { set same 0 }
        if {$left eq ""} break
    }
    foreach channel $channels { close $channel }
    return $same
}

# The models and the hand-off constraints are timed on the sign-off
# extraction, so each corner's SPEF must be that file unchanged.
foreach {role corner} $corners {
    set name acq_$corner.spef
    set signoff_spef $::env(VIEWS_SPEF_DIR)/$corner.spef
    if {![file isfile $signoff_spef] || [file size $signoff_spef] == 0} {
        fail "$signoff_spef is missing or empty"
    } elseif {![same_bytes $views_dir/$name $signoff_spef]} {
        fail "$name differs from the sign-off extraction $signoff_spef"
    } else {
        puts "ok: $name is the sign-off extraction $signoff_spef"
    }
}

# CONSTRAINTS

# The hand-off constraints must read where the sign-off command is not
# installed, and they carry the built tree's arrivals, so they propagate
# their clocks without the flow's switch.
foreach {role corner} $corners {
    foreach mode {func shift} {
        set name acq_${mode}_$corner.sdc
        set text [read_text $views_dir/$name]
        set helper {}
        foreach word {/opt/signoff /sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival} {
            if {[string first $word $text] >= 0} { lappend helper $word }
        }
        if {[llength $helper]} {
            fail "$name refers to the sign-off helper ([join $helper {, }])"
        } elseif {![info complete $text]} {
            fail "$name is not complete Tcl"
        } elseif {![regexp -line {^\s*create_clock\s} $text]} {
            fail "$name creates no clock"
        } elseif {![regexp -line {^set_propagated_clock\s} $text] || [string first clock_tree_built $text] >= 0} {
            fail "$name does not propagate its clocks on its own"
        } else {
            puts "ok: $name without the sign-off helper, clocks propagated"
        }
    }
}

# DATABASE

read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
set units [expr {double([$block getDefUnits])}]
set die_width [expr {[$die dx] / $units}]
set die_height [expr {[$die dy] / $units}]
set supplies {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { lappend supplies [$bterm getName] }
}

# ABSTRACT

set macros {}
set lef_signals {}
set lef_supplies {}
set pin ""
foreach line [split [read_text $views_dir/acq.lef] \n] {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> name]} { lappend macros $name }
    if {[regexp {^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height]} { set size [list $width $height] }
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        if {$use in {POWER GROUND}} { lappend lef_supplies $pin } else { lappend lef_signals $pin }
        set pin ""
    }
}
if {$macros ne "acq"} {
    fail "acq.lef holds the macros {$macros}, not acq alone"
}
if {![info exists size]} {
    fail "acq.lef has no SIZE"
} elseif {abs([lindex $size 0] - $die_width) > 0.001 || abs([lindex $size 1] - $die_height) > 0.001} {
    fail "acq.lef is [join $size { by }] um, the database's die $die_width by $die_height um"
} else {
    puts "ok: acq.lef is [join $size { by }] um, as the die"
}
same_set "acq.lef supply pins against the database" $supplies $lef_supplies

# NETLIST

set netlist [read_text $views_dir/acq.v]
set modules [lmap {line name} [regexp -all -inline -line {^\s*module\s+(\S+)} $netlist] { set name }]
if {$modules ne "acq"} {
    fail "acq.v holds the modules {$modules}, not acq alone"
}
set physical [regexp -all -line {^\s*sky130_fd_sc_hd__(tapvpwrvgnd|fill)_\d+\s} $netlist]
if {$physical} {
    fail "acq.v keeps $physical tap or fill cells"
}
set netlist_signals {}
set netlist_supplies {}
foreach {line direction range name} [regexp -all -inline -line \
        {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $netlist] {
    if {$name in $supplies} {
        lappend netlist_supplies $name
    } elseif {$range eq ""} {
        lappend netlist_signals $name
    } else {
        regexp {\[(\d+):(\d+)\]} $range -> high low
        for {set bit $low} {$bit <= $high} {incr bit} { lappend netlist_signals "$name\[$bit\]" }
    }
}
same_set "acq.v supply ports against the database" $supplies $netlist_supplies
same_set "acq.lef signal pins against the netlist" $netlist_signals $lef_signals

# TIMING MODELS

# The timing groups of a model's pin, as write_timing_model lays them out.
proc pin_timings {text pin} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { return {} }
    set end [string first "pin(" $text [expr {$start + 1}]]
    if {$end < 0} { set end end }
    return [lrange [split [string map [list "timing()" \x01] [string range $text $start $end]] \x01] 1 end]
}

proc find_arc {text pin clock type} {
    foreach timing [pin_timings $text $pin] {
        if {[string match "*related_pin : \"$clock\";*timing_type : $type;*" $timing]} { return $timing }
    }
    return ""
}

# Mode, file prefix, and the clock-to-output arc that is compared between
# the corners at the load that the mode's constraints give the output.
set models {
    func acq_ ctl_report_valid clk_core 0.010
    shift acq_shift_ scan_out[7] scan_clk 0.020
}
# OpenSTA takes each later model of cell acq for a corner variant of the
# first and warns at every arc that the two do not share. The models are
# compared here as files, so the warning is left out.
suppress_message STA 1111
set clock_to_output {}
set table {cell_%s\(\S+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\);}
foreach {mode prefix timed_output timed_clock load} $models {
    foreach {role corner} $corners {
        set name $prefix$corner.lib
        set path $views_dir/$name
        set text [read_text $path]
        if {![regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $text -> library]} {
            fail "$path has no library group"
            continue
        }
        if {[catch {read_liberty $path} message]} {
            fail "OpenSTA can't read $path: $message"
            continue
        }
        if {[llength [get_lib_cells -quiet $library/acq]] != 1} {
            fail "$path has no cell acq, or another model has its library name $library"
            continue
        }
        set model_signals {}
        foreach port [get_lib_pins -quiet $library/acq/*] {
            if {![$port is_bus]} { lappend model_signals [get_name $port] }
        }
        same_set "$name signal pins against acq.lef" $lef_signals $model_signals

        # OpenSTA lists no pg_pin among the cell's pins, so each is looked up.
        set cell [get_lib_cells $library/acq]
        set found {}
        foreach supply $lef_supplies {
            set port [$cell find_liberty_port $supply]
            if {$port ne "NULL" && [$port is_pwr_gnd]} { lappend found $supply }
        }
        same_set "$name pg_pins against acq.lef" $lef_supplies $found

        # Shift timing at the chip level rests on these arcs alone.
        if {$mode eq "shift"} {
            set missing {}
            set scan_inputs 0
            set scan_outputs 0
            foreach pin $lef_signals {
                if {[string match {scan_in\[*} $pin]} {
                    set types {setup_rising hold_rising}
                    incr scan_inputs
                } elseif {[string match {scan_out\[*} $pin]} {
                    set types rising_edge
                    incr scan_outputs
                } else {
                    continue
                }
                foreach type $types {
                    if {[find_arc $text $pin scan_clk $type] eq ""} { lappend missing "$pin $type" }
                }
            }
            if {!$scan_inputs || !$scan_outputs} {
                fail "acq.lef has $scan_inputs scan_in and $scan_outputs scan_out pins"
            } elseif {[llength $missing]} {
                fail "$name lacks the scan_clk arcs {[lrange $missing 0 9]}, [llength $missing] in all"
            } else {
                puts "ok: $name has setup and hold from scan_clk at $scan_inputs scan_in pins\
                    and clock-to-output at $scan_outputs scan_out pins"
            }
        }

        set arc [find_arc $text $timed_output $timed_clock rising_edge]
        foreach edge {rise fall} {
            if {![regexp [format $table $edge] $arc -> loads delays]} {
                fail "$path has no cell_$edge table from $timed_clock to $timed_output"
                continue
            }
            dict set clock_to_output $mode $role $edge [list [split [string map {" " ""} $loads] ,] [split $delays ,]]
        }
    }

    # Every model comes from a session of its own corner, so the fast
    # clock-to-output must be below the slow one. The tables are indexed by
    # different loads, so both are read at the same load.
    foreach edge {rise fall} {
        set delays {}
        foreach role {slow fast} {
            if {![dict exists $clock_to_output $mode $role $edge]} {
                fail "no $mode $edge clock-to-output at the $role corner to compare"
                continue
            }
            lassign [dict get $clock_to_output $mode $role $edge] loads values
            if {$load < [lindex $loads 0] || $load > [lindex $loads end]} {
                fail "$load pF is outside the $mode $role corner's load index"
                continue
            }
            for {set index 1} {[lindex $loads $index] < $load} {incr index} {}
            set low [expr {$index - 1}]
            set share [expr {($load - [lindex $loads $low]) / ([lindex $loads $index] - [lindex $loads $low])}]
            dict set delays $role [expr {[lindex $values $low] + $share * ([lindex $values $index] - [lindex $values $low])}]
        }
        if {[dict size $delays] < 2} continue
        set summary [format "%s %s from %s at %.3f pF: fast %.3f ns" $timed_output $edge $timed_clock $load \
            [dict get $delays fast]]
        if {[dict get $delays fast] >= [dict get $delays slow]} {
            fail [format "%s, not under the slow %.3f ns" $summary [dict get $delays slow]]
        } else {
            puts [format "ok: %s, slow %.3f ns" $summary [dict get $delays slow]]
        }
    }
}

if {$failures} {
    puts "views: $failures failures"
    exit 1
}
puts "views: all checks passed"
