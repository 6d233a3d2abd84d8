source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/4_global.odb
set block [ord::get_db_block]

proc find_cell {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "stitch: expected one cell matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_scan_flop {inst} {
    return [expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# CLOCK DOMAINS

# Each clock mux output is followed through clock gates and buffers down to
# the flops. A load of any other kind stops the stage, because its flops
# would fall into neither domain.
proc clock_domain {root} {
    set flops {}
    set nets [list [output_net $root]]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[is_scan_flop $inst] && $pin eq "CLK"} {
                lappend flops $inst
            } elseif {[string match *sdlclkp* $master] && $pin eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {__(clk)?(buf|inv)_} $master]} {
                lappend nets [output_net $inst]
            } elseif {[[$inst getMaster] isBlock]} {
                continue
            } else {
                error "stitch: clock of [$root getName] reaches $master [$inst getName]/$pin"
            }
        }
    }
    return $flops
}

set core_flops [clock_domain [find_cell u_core_clock_mux*u_cell]]
set ring_flops [clock_domain [find_cell u_ring_clock_mux*u_cell]]
puts "stitch: [llength $core_flops] core flops, [llength $ring_flops] ring flops"

# CHAIN ORDER

# Each chain runs up the left half of its area and back down the right half,
# both as a serpentine over bands about one flop spacing high, so that it
# starts and ends near the scan ports on the south edge.
proc serpentine {flops} {
    set points {}
    foreach inst $flops { lappend points [list {*}[centre $inst] $inst] }
    set points [lsort -integer -index 0 $points]
    set half [expr {[llength $points] / 2}]
    set order {}
    foreach side [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] \
            direction {increasing decreasing} {
        set xs [lmap point $side { lindex $point 0 }]
        set ys [lmap point $side { lindex $point 1 }]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1}]
        set bottom [tcl::mathfunc::min {*}$ys]
        set height [expr {[tcl::mathfunc::max {*}$ys] - $bottom + 1}]
        set band [expr {max(1.0, sqrt(double($width) * $height / [llength $side]))}]
        set bands {}
        foreach point $side {
            dict lappend bands [expr {int(([lindex $point 1] - $bottom) / $band)}] $point
        }
        set sweep increasing
        foreach index [lsort -integer -$direction [dict keys $bands]] {
            foreach point [lsort -integer -$sweep -index 0 [dict get $bands $index]] {
                lappend order [lindex $point 2]
            }
            set sweep [expr {$sweep eq "increasing" ? "decreasing" : "increasing"}]
        }
    }
    return $order
}

# A chain must not end on the first stage of a synchronizer, so the last
# other flop moves to the end. That is usually the flop just before it, and
# only one hop changes.
proc end_off_synchronizer {chain} {
    for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
        if {![string match *meta_q* [[lindex $chain $index] getName]]} break
    }
    if {$index < 0} {
        error "stitch: a chain holds only synchronizer first stages"
    }
    set last [lindex $chain $index]
    return [list {*}[lreplace $chain $index $index] $last]
}

set chain_count 8
set core_chain_count 7
set by_x {}
foreach inst $core_flops { lappend by_x [list [lindex [centre $inst] 0] $inst] }
set by_x [lsort -integer -index 0 $by_x]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
    set first [expr {$chain * [llength $by_x] / $core_chain_count}]
    set last [expr {($chain + 1) * [llength $by_x] / $core_chain_count - 1}]
    set strip [lmap point [lrange $by_x $first $last] { lindex $point 1 }]
    lappend chains [end_off_synchronizer [serpentine $strip]]
}
lappend chains [end_off_synchronizer [serpentine $ring_flops]]

# Every scan flop must sit in exactly one chain.
set placed {}
foreach chain $chains {
    foreach inst $chain { dict incr placed [$inst getName] }
}
set missing 0
set repeated 0
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    if {![dict exists $placed [$inst getName]]} {
        puts "stitch: [$inst getName] is in no chain"
        incr missing
    } elseif {[dict get $placed [$inst getName]] > 1} {
        puts "stitch: [$inst getName] is in [dict get $placed [$inst getName]] chains"
        incr repeated
    }
}
if {$missing > 0 || $repeated > 0} {
    error "stitch: $missing scan flops left out, $repeated used more than once"
}

# SCAN OUTPUTS

# scan_out[k] is tied low, either straight from a tie cell or through its
# port buffer. The pin next to the tie cell is the one that moves to the
# chain, and a tie cell left without loads is removed.
proc tie_load {port} {
    set load $port
    set net [$port getNet]
    while 1 {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend driver $iterm }
        }
        if {[llength $driver] != 1} {
            error "stitch: net [$net getName] has [llength $driver] drivers"
        }
        set inst [[lindex $driver 0] getInst]
        set master [[$inst getMaster] getName]
        if {[string match *__conb_* $master]} {
            return $load
        }
        if {![string match *__buf_* $master]} {
            error "stitch: [$port getName] is driven by $master [$inst getName], not by a tie cell"
        }
        set load [$inst findITerm A]
        set net [$load getNet]
    }
}

proc has_loads {net} {
    if {$net eq "NULL"} { return 0 }
    if {[llength [$net getBTerms]] > 0} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    return 0
}

proc remove_idle_tie {net} {
    if {[has_loads $net]} return
    set tie ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set tie [$iterm getInst] }
    }
    foreach pin {HI LO} {
        if {[has_loads [[$tie findITerm $pin] getNet]]} return
    }
    foreach pin {HI LO} {
        set idle [[$tie findITerm $pin] getNet]
        if {$idle ne "NULL"} { odb::dbNet_destroy $idle }
    }
    odb::dbInst_destroy $tie
}

# STITCH

set chain_file [open $db_dir/4_stitched.chains w]
puts $chain_file "chain\tposition\tflop"
set links 0
for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    set wire 0
    set position 0
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
            error "stitch: [$inst getName]/SCD is already connected"
        }
        $scan_data connect $previous

        set output [$inst findITerm Q]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_link_${index}_$position]
            incr links
        }
        set previous [$output getNet]
        if {$position > 0} {
            lassign [centre $inst] x y
            set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
        }
        lassign [centre $inst] last_x last_y
        puts $chain_file "$index\t$position\t[$inst getName]"
        incr position
    }

    # The chain's last flop reaches scan_out through an AND gate with
    # scan_en, so that the port stays low in functional mode.
    set port [$block findBTerm "scan_out\[$index\]"]
    set load [tie_load $port]
    set tie_net [$load getNet]
    $load disconnect
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2_2] scan_out_gate_$index]
    lassign [centre [expr {$load eq $port ? $port : [$load getInst]}]] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
    set gated [odb::dbNet_create $block scan_out_gated_$index]
    [$gate findITerm X] connect $gated
    $load connect $gated
    remove_idle_tie $tie_net

    puts [format "stitch: chain %d, %d flops, %.1f mm between flops, first %s, last %s" \
        $index [llength $chain] [expr {$wire / 1e3 / [$block getDefUnits]}] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $chain_file
puts "stitch: $links new nets on unused Q pins"

set idle 0
foreach inst [$block getInsts] {
    if {![string match *__conb_* [[$inst getMaster] getName]]} continue
    if {![has_loads [[$inst findITerm HI] getNet]] && ![has_loads [[$inst findITerm LO] getNet]]} {
        puts "stitch: tie cell [$inst getName] drives nothing"
        incr idle
    }
}
if {$idle > 0} {
    error "stitch: $idle tie cells without loads"
}

# TEST INPUT TREES

# The constraints hold scan_en, test_mode and scan_in constant, so
# repair_design never buffers their nets, and scan_en alone has over 9,500
# loads. Each port gets its own tree here: leaf buffers for groups of up to
# 40 loads, levels of buf_16 with a fanout of up to 8 above them, and
# repeaters at most 700 um apart from the port to the top of the tree.
proc bisect {points limit} {
    if {[llength $points] <= $limit} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set half [expr {[llength $points] / 2}]
    return [concat [bisect [lrange $points 0 [expr {$half - 1}]] $limit] \
                   [bisect [lrange $points $half end] $limit]]
}

# A buffer goes on the flop nearest its intended spot, which always lies in
# a placeable area, where a centroid can fall on an SRAM.
set flop_spots {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} { lappend flop_spots {*}[centre $inst] }
}

proc place_buffer {name master_name x y} {
    global flop_spots
    set best inf
    foreach {spot_x spot_y} $flop_spots {
        set distance [expr {abs($spot_x - $x) + abs($spot_y - $y)}]
        if {$distance < $best} {
            set best $distance
            set best_x $spot_x
            set best_y $spot_y
        }
    }
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$best_x - [$master getWidth] / 2}] [expr {$best_y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc drive_port {port_name stem} {
    set block [ord::get_db_block]
    set port [$block findBTerm $port_name]
    set port_net [$port getNet]
    set sinks {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks [list {*}[centre [$iterm getInst]] $iterm] }
    }
    set load_count [llength $sinks]

    set level 0
    set limit 40
    set master_name sky130_fd_sc_hd__buf_8
    set buffers 0
    while {[llength $sinks] > 1} {
        set next {}
        foreach group [bisect $sinks $limit] {
            set xs [lmap point $group { lindex $point 0 }]
            set ys [lmap point $group { lindex $point 1 }]
            set buffer [place_buffer ${stem}_level${level}_buffer_$buffers $master_name \
                [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]]
            set net [odb::dbNet_create $block ${stem}_level${level}_$buffers]
            [$buffer findITerm X] connect $net
            foreach point $group {
                set iterm [lindex $point 2]
                $iterm disconnect
                $iterm connect $net
            }
            lappend next [list {*}[centre $buffer] [$buffer findITerm A]]
            incr buffers
        }
        set sinks $next
        incr level
        set limit 8
        set master_name sky130_fd_sc_hd__buf_16
    }

    # Repeaters follow the port's column up, then the row of the top
    # buffer or load across.
    lassign [lindex $sinks 0] top_x top_y top
    set box [$port getBBox]
    set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set rise [expr {$top_y - $port_y}]
    set run [expr {$top_x - $port_x}]
    set length [expr {abs($rise) + abs($run)}]
    set reach [expr {700 * [$block getDefUnits]}]
    set steps [expr {int(ceil(double($length) / $reach))}]
    if {[$top getNet] ne "NULL"} { $top disconnect }
    set previous $port_net
    for {set step 1} {$step < $steps} {incr step} {
        set along [expr {$length * double($step) / $steps}]
        if {$along <= abs($rise)} {
            set x $port_x
            set y [expr {$port_y + ($rise < 0 ? -$along : $along)}]
        } else {
            set x [expr {$port_x + ($run < 0 ? -1 : 1) * ($along - abs($rise))}]
            set y $top_y
        }
        set repeater [place_buffer ${stem}_repeater_$step sky130_fd_sc_hd__buf_8 $x $y]
        [$repeater findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${stem}_repeated_$step]
        [$repeater findITerm X] connect $previous
        incr buffers
    }
    $top connect $previous
    puts [format "stitch: %s drives %d loads through %d buffers in %d levels and %d repeaters over %.0f um" \
        $port_name $load_count $buffers $level [expr {max($steps - 1, 0)}] [microns $length]]
}

drive_port scan_en scan_en
drive_port test_mode test_mode
for {set index 0} {$index < $chain_count} {incr index} {
    drive_port "scan_in\[$index\]" scan_in$index
}

write_db $db_dir/4_stitched.odb
