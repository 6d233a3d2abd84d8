set floorplan_path [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/acq/1_floorplan.odb"}]
set placed_path [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "build/acq/6_placed.odb"}]
set settings_path [expr {[info exists ::env(FLOW_SETTINGS)] ? $::env(FLOW_SETTINGS) : "flow/settings.tcl"}]

set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set target_utilization 46.0
set utilization_tolerance 2.0
set column_margin 40.0
set min_channel 70.0
set min_halo 14.0
set top_signal_layer met4
set failures 0

proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}

proc pass {message} {
    puts "ok: $message"
}

proc open_block {path} {
    if {![file readable $path]} {
        puts "FAIL: cannot read $path"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        puts "FAIL: $path holds no block"
        exit 1
    }
    return [$chip getBlock]
}

proc um {block value} {
    return [expr {$value / double([$block getDefUnits])}]
}

proc area_of {block inst} {
    set master [$inst getMaster]
    return [expr {[um $block [$master getWidth]] * [um $block [$master getHeight]]}]
}

proc is_tap {inst} {
    return [string match *tapvpwrvgnd* [[$inst getMaster] getName]]
}

proc macros_of {block} {
    global sram_master
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master} { lappend found $inst }
    }
    return $found
}

# ROUTING LAYERS

if {![file readable $settings_path]} {
    puts "FAIL: cannot read $settings_path"
    exit 1
}
set channel [open $settings_path r]
set settings [read $channel]
close $channel
set placed [open_block $placed_path]
set tech [[$placed getDataBase] getTech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
foreach name {signal_layers clock_layers} {
    if {![regexp "\\nset $name\\s+(\\S+)-(\\S+)" "\n$settings" -> low high]} {
        fail "$settings_path sets no $name range"
        continue
    }
    set layer [$tech findLayer $high]
    if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
        fail "$name names $high, which is no routing layer"
    } elseif {[$layer getRoutingLevel] > $top_level} {
        fail "$name reaches $high, above $top_signal_layer"
    } else {
        pass "$name $low-$high"
    }
}

# UTILIZATION

set floorplan [open_block $floorplan_path]
foreach {stage block} [list floorplan $floorplan placement $placed] {
    set macro_area 0.0
    set cell_area 0.0
    set tap_area 0.0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set macro_area [expr {$macro_area + [area_of $block $inst]}]
        } elseif {[is_tap $inst]} {
            set tap_area [expr {$tap_area + [area_of $block $inst]}]
        } else {
            set cell_area [expr {$cell_area + [area_of $block $inst]}]
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
    set used [expr {100 * ($macro_area + $cell_area) / $core_area}]
    set with_taps [expr {100 * ($macro_area + $cell_area + $tap_area) / $core_area}]
    set line [format "%s utilization %.1f%% (%.1f%% with taps): macros %.0f, cells %.0f, taps %.0f, core %.0f um2" \
        $stage $used $with_taps $macro_area $cell_area $tap_area $core_area]
    if {$stage eq "floorplan" && abs($used - $target_utilization) > $utilization_tolerance} {
        fail "$line, outside $target_utilization +- $utilization_tolerance"
    } else {
        pass $line
    }
}

# MACROS

set macros [macros_of $placed]
if {[llength $macros] != 8} {
    fail "expected 8 $sram_master macros, found [llength $macros]"
}
set core [$placed getCoreArea]
set core_x0 [um $placed [$core xMin]]
set core_x1 [um $placed [$core xMax]]
set core_y0 [um $placed [$core yMin]]
set core_y1 [um $placed [$core yMax]]
set columns {west {} east {}}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    set orient [$inst getOrient]
    if {$orient ni {R0 MX MY R180}} {
        fail "$name is in $orient, which turns its met4 supply rails"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is [$inst getPlacementStatus], not fixed"
    }
    set west_gap [expr {[um $placed [$box xMin]] - $core_x0}]
    set east_gap [expr {$core_x1 - [um $placed [$box xMax]]}]
    if {abs($west_gap - $column_margin) <= 0.5} {
        dict lappend columns west $inst
    } elseif {abs($east_gap - $column_margin) <= 0.5} {
        dict lappend columns east $inst
    } else {
        fail [format "%s stands %.2f um from the west and %.2f um from the east core edge, not %.0f" \
            $name $west_gap $east_gap $column_margin]
    }
}

# A macro edge may sit on the core edge only if every pin there is tied off.
proc edge_is_tied {block inst y} {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set box [$pin getBBox]
        if {[$box yMin] > $y || [$box yMax] < $y} continue
        set driver ""
        set loads 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
            if {[$other getInst] ne $inst} { incr loads }
        }
        if {$loads == 0 && [llength [$net getBTerms]] == 0} continue
        if {![string match *conb_1 $driver]} {
            puts "note: [$inst getName]/[[$pin getMTerm] getName] on [$net getName] is driven by '$driver'"
            return 0
        }
    }
    return 1
}

set middle_channels {}
dict for {side stack} $columns {
    if {[llength $stack] != 4} {
        fail "the $side column holds [llength $stack] macros, not 4"
        continue
    }
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stack]
    set previous_top $core_y0
    set below ""
    foreach inst [concat $stack [list ""]] {
        if {$inst eq ""} {
            set bottom $core_y1
        } else {
            set bottom [um $placed [[$inst getBBox] yMin]]
        }
        set gap [expr {$bottom - $previous_top}]
        set label [format "%s channel %.2f-%.2f um" $side $previous_top $bottom]
        if {$below ne "" && $inst ne ""} {
            if {$gap < $min_channel} {
                fail [format "%s is %.2f um wide, under %.0f" $label $gap $min_channel]
            } else {
                pass [format "%s, %.2f um" $label $gap]
            }
        } elseif {$gap < 0.5} {
            set edge_inst [expr {$inst eq "" ? $below : $inst}]
            set edge_y [expr {$inst eq "" ? [[$below getBBox] yMax] : [[$inst getBBox] yMin]}]
            if {![edge_is_tied $placed $edge_inst $edge_y]} {
                fail "[$edge_inst getName] sits on the core edge with live pins facing it"
            } else {
                pass "[$edge_inst getName] flush with the core edge, tied pins only"
            }
        } elseif {$gap < $min_channel} {
            fail [format "%s is %.2f um wide, under %.0f" $label $gap $min_channel]
        } else {
            pass [format "%s, %.2f um" $label $gap]
        }
        if {$inst ne ""} {
            set previous_top [um $placed [[$inst getBBox] yMax]]
        }
        set below $inst
    }
    dict set middle_channels $side [list \
        [um $placed [[[lindex $stack 1] getBBox] yMax]] [um $placed [[[lindex $stack 2] getBBox] yMin]]]
}

# KEEP-OUTS

set halo_dbu [expr {round($min_halo * [$placed getDefUnits])}]
foreach inst $macros {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        fail "[$inst getName] has no halo"
        continue
    }
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $halo_dbu} {
        fail "[$inst getName] has a halo under $min_halo um"
    }
}
# Global placement ignores halos and only the legalizer honours them, so
# cells inside a halo count only on a legalized database.
set legalized [expr {![info exists ::env(PLACEMENT_LEGALIZED)] || $::env(PLACEMENT_LEGALIZED)}]
set intruders 0
foreach inst [expr {$legalized ? [$placed getInsts] : {}}] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo_dbu && [$box xMin] < [$keep xMax] + $halo_dbu &&
            [$box yMax] > [$keep yMin] - $halo_dbu && [$box yMin] < [$keep yMax] + $halo_dbu} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies within the halo of [$macro getName]" }
        }
    }
}
if {!$legalized} {
    puts "not judged: cells inside macro halos, since $placed_path is not legalized"
} elseif {$intruders == 0} {
    pass "no cell inside a macro halo"
}
set soft 0
foreach blockage [$placed getBlockages] {
    if {[$blockage isSoft]} { incr soft }
}
if {$soft == 0} {
    fail "no soft blockage covers the channel mouths"
} else {
    pass "$soft soft blockages over channel mouths"
}

# PIN SIDES

set die [$placed getDieArea]
set sides {}
foreach bterm [$placed getBTerms] {
    set net [$bterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set box [$bterm getBBox]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "$name is not placed"
        continue
    }
    if {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } else {
        fail "$name is on no die edge"
        continue
    }
    switch -glob $name {
        fe_* { set planned west }
        ctl_* { set planned east }
        ring_* - rst_ring_n { set planned north }
        clk_core - rst_core_n - scan_* - test_mode { set planned south }
        default { set planned "" }
    }
    if {$planned eq ""} {
        fail "$name belongs to no planned side"
    } elseif {$side ne $planned} {
        fail "$name is on the $side side, planned $planned"
    } elseif {$side in {west east} && [dict exists $middle_channels $side]} {
        lassign [dict get $middle_channels $side] low high
        set y [expr {([um $placed [$box yMin]] + [um $placed [$box yMax]]) / 2}]
        if {$y < $low || $y > $high} {
            fail [format "%s at y %.2f lies outside the %s middle channel %.2f-%.2f" $name $y $side $low $high]
        }
    }
    dict incr sides $side
}
pass "pins per side: $sides"

# SCAN FLOPS

set flops 0
set plain 0
foreach inst [$placed getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(s|se|e)?df} [$master getName]]} continue
    if {[string match spare_* [$inst getName]]} continue
    incr flops
    if {[$master findMTerm SCE] eq "NULL"} {
        incr plain
        if {$plain <= 5} { fail "[$inst getName] is a [$master getName], not a scan flop" }
    }
}
if {$flops == 0} {
    fail "no flops found"
} elseif {$plain == 0} {
    pass "all $flops flops are scan flops"
} else {
    fail "$plain of $flops flops are not scan flops"
}

# SCAN CHAINS

# Each chain is traced from scan_in[k] through buffers, hold delay cells and
# SCD-to-Q hops to scan_out[k]. Chain 7 must hold the ring domain (the ring slave's ring half
# and the ring's reset synchroniser), the others the core.
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {__(clk)?(buf|dlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_} [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found $inst
            }
        }
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} { lappend found [$bterm getName] }
        }
    }
    return $found
}

set chained 0
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$placed findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "scan_in\[$chain\] is missing or drives nothing"
        continue
    }
    set next [scan_loads [$port getNet]]
    set length 0
    set foreign 0
    set last ""
    while {[llength $next] == 1 && ![string match scan_out* [lindex $next 0]]} {
        set last [lindex $next 0]
        incr length
        set ring [regexp {^(u_ring_slave\.u_node|u_ring_reset_sync)\.} [$last getName]]
        if {($chain == 7) != $ring} { incr foreign }
        set next [scan_loads [[$last findITerm Q] getNet]]
    }
    if {[llength $next] != 1 || [lindex $next 0] ne "scan_out\[$chain\]"} {
        fail "chain $chain breaks or forks after $length flops (next: [lrange $next 0 2])"
    } elseif {$foreign} {
        fail "chain $chain holds $foreign flops of the other clock domain"
    } elseif {[string match *meta_q* [$last getName]]} {
        fail "chain $chain ends on the synchroniser stage [$last getName]"
    } else {
        pass "chain $chain: $length flops to scan_out\[$chain\]"
    }
    incr chained $length
}
if {$chained != $flops} {
    fail "the chains hold $chained of $flops flops"
}

# SPARE CELLS

# Each group must hold what a small logic fix needs, with its own tie cell,
# and lie within reach of every logic cell. Function, pattern and least count.
set spare_reach 150.0
set spare_share {1.5 3.0}
set spare_needs {
    tie {__conb_1$} 1
    inverter {__inv_[0-9]+$} 2
    nand2 {__nand2_[0-9]+$} 1
    nor2 {__nor2_[0-9]+$} 1
    and2 {__and2_[0-9]+$} 1
    or2 {__or2_[0-9]+$} 1
    mux2 {__mux2_[0-9]+$} 1
    xor2/xnor2 {__x(n)?or2_[0-9]+$} 1
    buffer {__buf_[0-9]+$} 1
    reset_flop {__sdfrbp_[0-9]+$} 1
    plain_flop {__sdfxtp_[0-9]+$} 1
}

proc open_net {iterm} {
    set net [$iterm getNet]
    return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set spare_cells [expr {![info exists ::env(SPARE_CELLS)] || $::env(SPARE_CELLS)}]
set groups {}
set spare_area 0.0
set logic_area 0.0
set logic_points {}
foreach inst [expr {$spare_cells ? [$placed getInsts] : {}}] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock] || [is_tap $inst] || [regexp {__(fill|decap|diode)_} [$master getName]]} continue
    if {[regexp {^spare_(g[0-9]+)_} $name -> group]} {
        dict lappend groups $group $inst
        set spare_area [expr {$spare_area + [area_of $placed $inst]}]
    } elseif {[string match spare* $name]} {
        fail "$name starts with spare but belongs to no group"
    } else {
        set logic_area [expr {$logic_area + [area_of $placed $inst]}]
        set box [$inst getBBox]
        lappend logic_points [list [um $placed [expr {([$box xMin] + [$box xMax]) / 2}]] \
            [um $placed [expr {([$box yMin] + [$box yMax]) / 2}]] $name]
    }
}

set centres {}
set faults 0
dict for {group members} $groups {
    set tie ""
    set x 0.0
    set y 0.0
    foreach inst $members {
        if {[string match *__conb_1 [[$inst getMaster] getName]]} { set tie $inst }
        set box [$inst getBBox]
        set x [expr {$x + [um $placed [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set y [expr {$y + [um $placed [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    }
    lappend centres [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}] $group]
    foreach {function pattern least} $spare_needs {
        set found 0
        foreach inst $members {
            if {[regexp $pattern [[$inst getMaster] getName]]} { incr found }
        }
        if {$found < $least} {
            incr faults
            if {$faults <= 5} { fail "spare group $group holds $found $function, under $least" }
        }
    }
    if {$tie eq ""} continue

    # A fixed fill_1 on each side keeps the legalizer from abutting the tie
    # cell, which would break npc.2.
    set box [$tie getBBox]
    foreach {index x} [list 0 [$box xMin] 1 [$box xMax]] {
        set guard [$placed findInst spare_${group}_guard_$index]
        if {$guard eq "NULL" || [[$guard getMaster] getName] ne "sky130_fd_sc_hd__fill_1" ||
            [$guard getPlacementStatus] ni {FIRM LOCKED} || [[$guard getBBox] yMin] != [$box yMin] ||
            ([[$guard getBBox] xMax] != $x && [[$guard getBBox] xMin] != $x)} {
            incr faults
            if {$faults <= 5} { fail "[$tie getName] lacks its fixed fill_1 on side $index" }
        }
    }
    set low [[$tie findITerm LO] getNet]
    set high [[$tie findITerm HI] getNet]
    foreach inst $members {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            incr faults
            if {$faults <= 5} { fail "$name is [$inst getPlacementStatus], not fixed" }
        }
        if {$inst eq $tie} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set pin [[$iterm getMTerm] getName]
            if {[$iterm isOutputSignal]} {
                set bad [expr {![open_net $iterm]}]
            } elseif {$pin in {RESET_B SET_B}} {
                set bad [expr {[$iterm getNet] ne $high}]
            } else {
                set bad [expr {[$iterm getNet] ne $low}]
            }
            if {$bad} {
                incr faults
                if {$faults <= 5} { fail "$name/$pin is not tied as a spare by [$tie getName]" }
            }
        }
    }
}
foreach blockage [$placed getBlockages] {
    if {![$blockage isSoft]} continue
    set keep [$blockage getBBox]
    dict for {group members} $groups {
        foreach inst $members {
            set box [$inst getBBox]
            if {[$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
                [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
                incr faults
                if {$faults <= 5} { fail "[$inst getName] lies in a channel blockage" }
            }
        }
    }
}

# Spares keep the place that their stage gave them.
if {$spare_cells && [info exists ::env(SPARES_DB)] && $::env(SPARES_DB) ne $placed_path} {
    set inserted [open_block $::env(SPARES_DB)]
    set moved 0
    set compared 0
    foreach inst [$inserted getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        incr compared
        set now [$placed findInst [$inst getName]]
        if {$now eq "NULL"} {
            incr moved
            if {$moved <= 5} { fail "[$inst getName] of $::env(SPARES_DB) is gone" }
        } elseif {[$now getLocation] ne [$inst getLocation] || [$now getOrient] ne [$inst getOrient]} {
            incr moved
            if {$moved <= 5} { fail "[$inst getName] moved since $::env(SPARES_DB)" }
        }
    }
    if {$compared == 0} {
        fail "$::env(SPARES_DB) holds no spare cell"
    } elseif {$moved == 0} {
        pass "all $compared spare cells where $::env(SPARES_DB) placed them"
    }
}

if {!$spare_cells} {
    puts "not judged: spare cells, which the stage after detailed placement adds"
} elseif {[dict size $groups] == 0} {
    fail "no spare group found"
} else {
    set share [expr {100 * $spare_area / $logic_area}]
    set line [format "spare cells %.0f um2 in %d groups, %.2f%% of the %.0f um2 of logic cells" \
        $spare_area [dict size $groups] $share $logic_area]
    if {$share < [lindex $spare_share 0] || $share > [lindex $spare_share 1]} {
        fail "$line, outside [join $spare_share { to }]%"
    } else {
        pass $line
    }
    set worst 0.0
    set worst_name ""
    set beyond 0
    foreach point $logic_points {
        lassign $point x y name
        set nearest 1e9
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_name $name
        }
        if {$nearest > $spare_reach} { incr beyond }
    }
    if {$beyond} {
        fail [format "%d logic cells lie beyond %.0f um of every spare group, the farthest %s at %.1f um" \
            $beyond $spare_reach $worst_name $worst]
    } else {
        pass [format "every logic cell within %.0f um of a spare group, the farthest %s at %.1f um" \
            $spare_reach $worst_name $worst]
    }
    if {$faults == 0} {
        pass "every spare group complete, fixed, tied by its own tie cell and open at its outputs"
    }
}

# MACRO SUPPLIES

foreach inst $macros {
    set box [$inst getBBox]
    foreach {pin kind} {vccd1 POWER vssd1 GROUND} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            fail "[$inst getName]/$pin is on no $kind net"
            continue
        }
        set vias 0
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
                if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} { incr vias }
            }
        }
        if {$vias == 0} {
            fail "[$inst getName]/$pin is not joined to the grid"
        } else {
            pass "[$inst getName]/$pin on [$net getName], $vias vias"
        }
    }
}

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: pass"
