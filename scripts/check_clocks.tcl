# Usage: CLOCK_DB=build/acq/7_cts.odb [CLOCK_SPEF=ss.spef] [CLOCK_CORNER=tt_025C_1v80]
#        [CLOCK_OFFSETS=constraints/clock_offsets.csv] [CLOCK_OFFSET_TABLE=out.csv]
#        openroad -no_init -exit scripts/check_clocks.tcl
source flow/settings.tcl
source flow/common.tcl

set insertion_limit 3.5      ;# ns, clk_core at ss, every sink
set skew_limit 0.6           ;# ns, among flops without a scheduled offset
set hold_share_limit 8.0     ;# percent of standard-cell area
set offset_tolerance 0.15    ;# ns, a scheduled offset's pin against its target
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

if {![info exists ::env(CLOCK_DB)] || ![file readable $::env(CLOCK_DB)]} {
    puts "FAIL: set CLOCK_DB to a readable database after the clock tree"
    exit 1
}
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "ss_100C_1v60"}]
if {$corner ni {ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95}} {
    puts "FAIL: CLOCK_CORNER $corner is not a sign-off corner"
    exit 1
}

# The limits hold at ss. Another corner is measured in a session with only
# its own library, because with several corners loaded the late arrival is
# the slow corner's.
if {$corner eq "ss_100C_1v60"} {
    open_stage $::env(CLOCK_DB)
    set spef_corner [list -corner slow]
} else {
    read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    read_liberty $sram_lib
    read_db $::env(CLOCK_DB)
    source $platform_dir/setRC.tcl
    set spef_corner {}
}
puts "corner: $corner"
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# A routed database is judged on the parasitics that sign-off extracted,
# given as CLOCK_SPEF; before routing, clock wires are estimated as the
# clock stage estimates them.
if {[info exists ::env(CLOCK_SPEF)]} {
    if {![file readable $::env(CLOCK_SPEF)]} {
        puts "FAIL: CLOCK_SPEF $::env(CLOCK_SPEF) is not readable"
        exit 1
    }
    read_spef {*}$spef_corner $::env(CLOCK_SPEF)
} else {
    set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.815e-04
    estimate_parasitics -placement
}

# INSERTION AND SKEW

# Latencies are the late arrival of the rising clock edge at each sink, which
# at ss, with both corners loaded, is the slow corner's.
set flop_latencies {}
set flop_pins {}
foreach pin [all_registers -clock [get_clocks clk_core] -clock_pins] {
    if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} continue
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} continue
    lappend flop_latencies $latency
    lappend flop_pins [list $latency [get_full_name $pin]]
}
set sram_latencies {}
set sram_pins {}
foreach pin [get_pins -hier {*u_macro/clk0 *u_macro/clk1}] {
    set latency [get_property $pin arrival_max_rise]
    if {![string is double -strict $latency] || abs($latency) > 1e6} continue
    lappend sram_latencies $latency
    lappend sram_pins [get_full_name $pin] $latency
}
if {[llength $flop_latencies] == 0 || [llength $sram_latencies] == 0} {
    puts "FAIL: no clocked flop or SRAM pin found in $::env(CLOCK_DB)"
    exit 1
}
set flop_min [tcl::mathfunc::min {*}$flop_latencies]
set flop_max [tcl::mathfunc::max {*}$flop_latencies]
set sram_min [tcl::mathfunc::min {*}$sram_latencies]
set sram_max [tcl::mathfunc::max {*}$sram_latencies]
set insertion [expr {max($flop_max, $sram_max)}]
set skew [expr {$flop_max - $flop_min}]
puts [format "clk_core flops: %d, latency %.3f to %.3f ns" [llength $flop_latencies] $flop_min $flop_max]
puts [format "clk_core SRAM clock pins: %d, latency %.3f to %.3f ns" [llength $sram_latencies] $sram_min $sram_max]
foreach entry [lrange [lsort -real -index 0 -decreasing $flop_pins] 0 2] {
    puts [format "  latest flop: %.3f ns %s" {*}$entry]
}
foreach entry [lrange [lsort -real -index 0 -increasing $flop_pins] 0 2] {
    puts [format "  earliest flop: %.3f ns %s" {*}$entry]
}
if {$corner ne "ss_100C_1v60"} {
    puts [format "insertion delay %.3f ns at %s, judged at ss only" $insertion $corner]
} elseif {$insertion > $insertion_limit} {
    fail [format "insertion delay %.3f ns, over %.1f" $insertion $insertion_limit]
} else {
    puts [format "ok: insertion delay %.3f ns" $insertion]
}
if {$skew > $skew_limit} {
    fail [format "skew among flops %.3f ns, over %.1f" $skew $skew_limit]
} else {
    puts [format "ok: skew among flops %.3f ns" $skew]
}

# SCHEDULED OFFSETS

# An SRAM clock pin must arrive within the flops' window unless the offset
# table schedules it, with the read or write path that needs it, and then
# within 0.15 ns of its target. The table is written out with the achieved
# arrivals, even when it is empty.
set offsets_file [expr {[info exists ::env(CLOCK_OFFSETS)] ? $::env(CLOCK_OFFSETS) : "constraints/clock_offsets.csv"}]
if {![file readable $offsets_file]} {
    puts "FAIL: offset table $offsets_file is not readable"
    exit 1
}
set channel [open $offsets_file]
set header [gets $channel]
if {$header ne "pin,reason,target_ns"} {
    puts "FAIL: $offsets_file does not start with pin,reason,target_ns"
    exit 1
}
set scheduled {}
while {[gets $channel line] >= 0} {
    if {[string trim $line] eq ""} continue
    set fields [split $line ,]
    if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 2]]} {
        close $channel
        puts "FAIL: $offsets_file: unreadable line: $line"
        exit 1
    }
    dict set scheduled [lindex $fields 0] [lrange $fields 1 2]
}
close $channel

set table_file [expr {[info exists ::env(CLOCK_OFFSET_TABLE)] ? $::env(CLOCK_OFFSET_TABLE) : "$db_dir/clock_offsets.csv"}]
file mkdir [file dirname $table_file]
set table [open $table_file w]
puts $table "pin,reason,target_ns,achieved_ns"
dict for {name entry} $scheduled {
    lassign $entry reason target
    set pins [get_pins -quiet $name]
    if {[llength $pins] != 1} {
        fail "scheduled offset $name names no single pin"
        continue
    }
    set achieved [get_property $pins arrival_max_rise]
    puts $table [format "%s,%s,%.3f,%.3f" $name $reason $target $achieved]
    if {$corner ne "ss_100C_1v60"} continue
    if {abs($achieved - $target) > $offset_tolerance} {
        fail [format "scheduled offset %s achieved %.3f ns against its target %.3f, over %.2f" \
            $name $achieved $target $offset_tolerance]
    } else {
        puts [format "ok: scheduled offset %s %.3f ns, target %.3f" $name $achieved $target]
    }
}
close $table
puts "offset table: $table_file, [dict size $scheduled] scheduled pins"

set outside 0
foreach {name latency} $sram_pins {
    if {[dict exists $scheduled $name]} continue
    if {$latency < $flop_min || $latency > $flop_max} {
        incr outside
        if {$corner eq "ss_100C_1v60"} {
            fail [format "SRAM clock pin %s at %.3f ns, outside the flops' %.3f to %.3f ns and not scheduled" \
                $name $latency $flop_min $flop_max]
        } else {
            puts [format "SRAM clock pin %s at %.3f ns, outside the flops' %.3f to %.3f ns at %s" \
                $name $latency $flop_min $flop_max $corner]
        }
    }
}
if {$outside == 0} {
    puts [format "ok: every unscheduled SRAM clock pin within the flops' %.3f to %.3f ns" $flop_min $flop_max]
}

# STAGES AND GATES

# A clock gate replaces a cell of the tree and never adds a stage, so every
# clk_core flop and SRAM clock pin lies the same number of cells below the
# clock mux. No gate drives a flop directly. The table lists every gate with
# its stage (the clock mux is stage 1), cell and loads.
set block [ord::get_db_block]
set core_mux NULL
foreach inst [$block getInsts] {
    if {[string match u_core_clock_mux*u_cell [$inst getName]]} { set core_mux $inst }
}
if {$core_mux eq "NULL"} {
    puts "FAIL: no clk_core clock mux in $::env(CLOCK_DB)"
    exit 1
}
set depths {}
set gate_rows {}
set nets [list [list [[$core_mux findITerm X] getNet] 1]]
while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match *__diode_* $master]} continue
        if {[$inst isBlock]} {
            dict lappend depths $level "[$inst getName]/$pin"
        } elseif {[string match *sdlclkp* $master] && $pin eq "CLK"} {
            set gated [[$inst findITerm GCLK] getNet]
            set loads {}
            set flops 0
            foreach load [$gated getITerms] {
                if {![$load isInputSignal] || [string match *__diode_* [[[$load getInst] getMaster] getName]]} continue
                set load_inst [$load getInst]
                if {[$load_inst isBlock]} {
                    lappend loads "[$load_inst getName]/[[$load getMTerm] getName]"
                } elseif {[[$load getMTerm] getName] eq "CLK" && ![string match *sdlclkp* [[$load_inst getMaster] getName]]} {
                    incr flops
                } else {
                    lappend loads [[$load_inst getMaster] getName]
                }
            }
            if {$flops > 0} {
                fail "clock gate [$inst getName] drives $flops flops directly"
            }
            set counts {}
            foreach load $loads { dict incr counts [regsub {^sky130_fd_sc_hd__} $load {}] }
            set arrival [get_property [get_pins [$inst getName]/GCLK] arrival_max_rise]
            set slew [get_property [get_pins [$inst getName]/GCLK] slew_max]
            lappend gate_rows [list [$inst getName] [regsub {^sky130_fd_sc_hd__} $master {}] [expr {$level + 1}] \
                [join [lmap {name count} $counts { format "%d %s" $count $name }] "; "] $arrival $slew]
            lappend nets [list $gated [expr {$level + 1}]]
        } elseif {[regexp {__(clk)?(buf|inv|dlybuf4s[0-9]+)_} $master] && $pin eq "A"} {
            lappend nets [list [[$inst findITerm X] getNet] [expr {$level + 1}]]
        } elseif {$pin eq "CLK"} {
            dict lappend depths $level [$inst getName]
        } else {
            fail "clk_core reaches $master [$inst getName]/$pin"
        }
    }
}
dict for {level sinks} $depths {
    puts [format "clk_core sinks %d cells below the clock pin: %d" $level [llength $sinks]]
}
if {[dict size $depths] != 1} {
    set levels [lsort -integer [dict keys $depths]]
    fail "clk_core sinks lie at [llength $levels] different depths ([join $levels {, }] cells), for example [lindex [dict get $depths [lindex $levels end]] 0] at [lindex $levels end]"
} else {
    puts "ok: every clk_core flop and SRAM clock pin [dict keys $depths] cells below the clock pin"
}
set gate_file [expr {[info exists ::env(CLOCK_GATE_TABLE)] ? $::env(CLOCK_GATE_TABLE) : "$db_dir/clock_gates.csv"}]
file mkdir [file dirname $gate_file]
set channel [open $gate_file w]
puts $channel "gate,cell,stage,loads,arrival_ns,slew_ns"
foreach row [lsort -index 0 $gate_rows] {
    lassign $row name cell level loads arrival slew
    puts $channel [format "%s,%s,%d,%s,%.3f,%.3f" $name $cell $level $loads $arrival $slew]
}
close $channel
puts "clock gates: [llength $gate_rows] on clk_core, table $gate_file"

# CLOCK SLEW

# The limit holds at the register clock pins at tt. Another corner's
# worst slew is reported only.
set slew_limit 0.150
set worst_slew 0.0
set worst_pin ""
foreach pin [concat [all_registers -clock [get_clocks clk_core] -clock_pins] [get_pins -hier {*u_macro/clk0 *u_macro/clk1}]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e6} continue
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}
if {$worst_pin eq ""} {
    fail "no clock slew found at the clk_core sinks"
} elseif {$corner ne "tt_025C_1v80"} {
    puts [format "clock slew %.3f ns at %s at %s, judged at tt only" $worst_slew $worst_pin $corner]
} elseif {$worst_slew > $slew_limit} {
    fail [format "clock slew %.3f ns at %s, over %.3f" $worst_slew $worst_pin $slew_limit]
} else {
    puts [format "ok: clock slew %.3f ns at most, at %s" $worst_slew $worst_pin]
}

# HOLD BUFFERS

set hold_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {tapvpwrvgnd|__fill_|__decap_} [$master getName]]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
if {$hold_share > $hold_share_limit} {
    fail [format "hold buffers %.2f%% of cell area, over %.0f%%" $hold_share $hold_share_limit]
} else {
    puts [format "ok: hold buffers %.2f%% of cell area (%.0f of %.0f um2)" $hold_share $hold_area $cell_area]
}

if {$failures} {
    puts "check_clocks: $failures failures"
    exit 1
}
puts "check_clocks: pass"
