source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/6_spares.odb
set block [ord::get_db_block]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

proc find_cell {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "cts: expected one cell matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc move_cell {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    move_cell $inst $x $y
    return $inst
}

# Move every load of a net but the kept pins to a new net.
proc split_net {net name keep} {
    set new [odb::dbNet_create [ord::get_db_block] $name]
    $new setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || $iterm in $keep} continue
        $iterm disconnect
        $iterm connect $new
    }
    return $new
}

proc sinks_of {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list {*}[centre [$iterm getInst]] $iterm]
    }
    return $sinks
}

# Split sinks into groups of nearly equal size by cutting the longer side at
# the median, as often as the group count asks.
proc bisect {points count} {
    if {$count <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set points [lsort -integer -index $axis $points]
    set lower_count [expr {$count / 2}]
    set cut [expr {[llength $points] * $lower_count / $count}]
    return [concat [bisect [lrange $points 0 [expr {$cut - 1}]] $lower_count] \
                   [bisect [lrange $points $cut end] [expr {$count - $lower_count}]]]
}

# SRAM CLOCK PINS

# The tree builder gives macros a tree of their own, which clocked the SRAMs
# 4.5 ns after the nearest flops (runs, C1). Each used SRAM clock pin is
# driven by its port's clock gate, so the gates leave the clock net here and
# become the SRAM pins' leaves afterwards.
set core_mux [find_cell u_core_clock_mux*u_cell]
set ring_mux [find_cell u_ring_clock_mux*u_cell]
set core_clock_net [[$core_mux findITerm X] getNet]
set gate_masters {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
set sram_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    foreach pin {clk0 clk1} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL" || [$net getName] eq [$core_clock_net getName]} {
            error "cts: [$inst getName]/$pin is not driven by its port's clock gate"
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set gate [$driver getInst]
        if {[[$gate getMaster] getName] ni $gate_masters} continue
        if {[[$gate findITerm CLK] getNet] ne $core_clock_net} {
            error "cts: [$gate getName] is not clocked by clk_core"
        }
        lappend sram_gates [list [$inst findITerm $pin] $gate]
        [$gate findITerm CLK] disconnect
    }
}
puts "cts: [llength $sram_gates] SRAM port gates set aside"

# CLOCK PINS AND MUXES

# Each mux sits at its clock pin, so that the long wires start behind it.
# clk_core drives its mux directly, since a port buffer ahead of it added
# 0.21 ns to the insertion delay (runs, M5). ring_clk keeps its buffer.
set core_rows [$block getCoreArea]
foreach {port mux} [list clk_core $core_mux ring_clk $ring_mux] {
    set bterm [$block findBTerm $port]
    lassign [centre $bterm] pin_x pin_y
    set inward [expr {$pin_y < [$core_rows yMin] ? 1 : -1}]
    set edge_y [expr {$inward > 0 ? [$core_rows yMin] : [$core_rows yMax]}]
    set step [expr {10 * [$block getDefUnits]}]
    if {$port eq "ring_clk"} {
        set buffer [new_cell ${port}_port_buffer sky130_fd_sc_hd__clkbuf_4 $pin_x [expr {$edge_y + $inward * $step}]]
        [$buffer findITerm A] connect [$bterm getNet]
        set net [split_net [$bterm getNet] ${port}_buffered [list [$buffer findITerm A]]]
        [$buffer findITerm X] connect $net
    }
    move_cell $mux $pin_x [expr {$edge_y + 2 * $inward * $step}]
}

# scan_clk reaches both muxes, 2.2 mm apart, so it gets a strong buffer at
# its pin.
set scan_port [$block findBTerm scan_clk]
lassign [centre $scan_port] pin_x pin_y
set scan_buffer [new_cell scan_clk_port_buffer sky130_fd_sc_hd__clkbuf_8 $pin_x \
    [expr {[$core_rows yMin] + 10 * [$block getDefUnits]}]]
[$scan_buffer findITerm A] connect [$scan_port getNet]
set net [split_net [$scan_port getNet] scan_clk_buffered [list [$scan_buffer findITerm A]]]
[$scan_buffer findITerm X] connect $net

# CORE TRUNK

# The mux output drives buf_16 trunk buffers at the pin, whose met4 wires
# climb to the centre of the core flops. buf_16 drives that 0.2 pF about
# 0.06 ns faster than clkbuf_16. There the centre buffer and the clock gates
# sit at the trunk ends. Each of them drives a tight cluster of region
# buffers, and each region buffer a wire of its own to its share of the leaf
# buffers. A gate thus stands in for the centre buffer, and gated and free
# branches have the same number of stages. The tree builder's own H-tree put
# three levels below each region (runs, C3).
set core_sinks [sinks_of $core_clock_net]
set gates {}
set flop_sinks {}
foreach sink $core_sinks {
    set iterm [lindex $sink 2]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] in $gate_masters} {
        lappend gates $inst
        continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "cts: clk_core reaches [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lappend flop_sinks $sink
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
set gate_pins [lmap gate $gates { $gate findITerm CLK }]
foreach name {u_search_gate u_decode_gate} {
    if {[lsearch -glob [lmap gate $gates { $gate getName }] ${name}*] < 0} {
        error "cts: no $name on clk_core"
    }
}
puts "cts: [llength $gates] register-bank gates on clk_core"

set all_points $flop_sinks
foreach gate $gates { lappend all_points {*}[sinks_of [[$gate findITerm GCLK] getNet]] }
set centre_x [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 0 }]] / [llength $all_points]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap point $all_points { lindex $point 1 }]] / [llength $all_points]}]
set um [$block getDefUnits]

# The free branch, the search gate and the other gates get a trunk each,
# from three buf_16 side by side at the pin. With one trunk the pin buffer
# drove 0.4 pF and gave a 0.60 ns edge at ss to every gate and centre buffer
# (trial R1), and the search gate's twins on the gates' trunk made it
# slower still (trial R2). The search stores' gates and their twins have a
# fourth trunk of their own: on the gates' trunk they made every gated
# region later and the skew among flops 0.585 ns (trial W7, 0.531 ns with
# their own trunk in W10).
lassign [centre $core_mux] mux_x mux_y
set pin_buffer [new_cell core_clock_pin_buffer sky130_fd_sc_hd__buf_16 $mux_x [expr {$mux_y + 6 * $um}]]
[$pin_buffer findITerm A] connect $core_clock_net
set trunk [odb::dbNet_create $block core_clock_trunk]
$trunk setSigType CLOCK
[$pin_buffer findITerm X] connect $trunk
set search_pin_buffer [new_cell core_clock_search_pin_buffer sky130_fd_sc_hd__buf_16 \
    [expr {$mux_x - 14 * $um}] [expr {$mux_y + 6 * $um}]]
[$search_pin_buffer findITerm A] connect $core_clock_net
set search_trunk [odb::dbNet_create $block core_clock_search_trunk]
$search_trunk setSigType CLOCK
[$search_pin_buffer findITerm X] connect $search_trunk
set store_pin_buffer [new_cell core_clock_store_pin_buffer sky130_fd_sc_hd__buf_16 \
    [expr {$mux_x - 28 * $um}] [expr {$mux_y + 6 * $um}]]
[$store_pin_buffer findITerm A] connect $core_clock_net
set store_trunk [odb::dbNet_create $block core_clock_store_trunk]
$store_trunk setSigType CLOCK
[$store_pin_buffer findITerm X] connect $store_trunk
foreach iterm $gate_pins {
    $iterm disconnect
    set name [[$iterm getInst] getName]
    if {[string match u_search_gate* $name]} {
        $iterm connect $search_trunk
    } elseif {[string match u_freq_search.*_store_gate* $name]} {
        $iterm connect $store_trunk
    } else {
        $iterm connect $trunk
    }
}
set free_pin_buffer [new_cell core_clock_free_pin_buffer sky130_fd_sc_hd__buf_16 \
    [expr {$mux_x + 14 * $um}] [expr {$mux_y + 6 * $um}]]
[$free_pin_buffer findITerm A] connect $core_clock_net
set free_trunk [odb::dbNet_create $block core_clock_free_trunk]
$free_trunk setSigType CLOCK
[$free_pin_buffer findITerm X] connect $free_trunk
set centre_buffer [new_cell core_clock_centre_buffer sky130_fd_sc_hd__clkbuf_16 $centre_x $centre_y]
[$centre_buffer findITerm A] connect $free_trunk

# The gates stand in a row across the end of the trunk, 30 um apart and
# alternating west and east of the centre buffer, with the search and decoder
# gates nearest. Their region buffers hang in columns below them.
set index 0
foreach gate $gates {
    set side [expr {$index % 2 == 0 ? -1 : 1}]
    if {[string match u_search_gate* [$gate getName]]} {
        set offset -40
    } elseif {[string match u_decode_gate* [$gate getName]]} {
        set offset 40
    } else {
        set offset [expr {$side * (80 + 30 * ($index / 2))}]
        incr index
    }
    move_cell $gate [expr {$centre_x + $offset * $um}] $centre_y
}
set fanout [odb::dbNet_create $block core_clock_fanout]
$fanout setSigType CLOCK
[$centre_buffer findITerm X] connect $fanout

# LEAVES AND REGIONS

# Each branch's flops are cut into leaf groups of at most 20 by bisection.
# A gated bank of 32 flops in one group gave a 193 ps edge at tt (trial Q1).
# Flops in a channel between SRAMs lie in long rows, where such a group
# stretched up to 960 um and its clock edge took 346 ps at tt against a
# limit of 150 (runs, G3). A group is therefore cut again until its width
# plus height is at most 220 um. Groups of 24 flops within 300 um still gave
# 0.21 to 0.24 ns at ss, about 0.16 ns at tt (trial R3).
proc compact {groups reach} {
    set result {}
    foreach group $groups {
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {$span > $reach && [llength $group] > 1} {
            lappend result {*}[compact [bisect $group 2] $reach]
        } else {
            lappend result $group
        }
    }
    return $result
}

# A leaf buffer stands on the flop nearest its group's centroid, since a
# centroid can fall on an SRAM. Its input is left open for its region.
proc make_leaves {sinks stem size reach} {
    set block [ord::get_db_block]
    set leaves {}
    set groups [bisect $sinks [expr {max(1, int(ceil([llength $sinks] / double($size))))}]]
    foreach group [compact $groups $reach] {
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
        set best inf
        foreach point $group {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$distance < $best} {
                set best $distance
                lassign $point spot_x spot_y
            }
        }
        set index [llength $leaves]
        set buffer [new_cell ${stem}_leaf_buffer_$index sky130_fd_sc_hd__clkbuf_8 $spot_x $spot_y]
        set leaf [odb::dbNet_create $block ${stem}_leaf_$index]
        $leaf setSigType CLOCK
        [$buffer findITerm X] connect $leaf
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $leaf
        }
        lappend leaves [list $spot_x $spot_y [$buffer findITerm A]]
    }
    return $leaves
}

# The leaves are cut into regions by bisection too. Region buffers stand in
# a column below their driver, 10 um apart and nearest region first, each
# with a wire of its own to its leaves.
set region_nets {}
set region_buffers {}
proc drive_regions {driver_net stem leaves per_region x y} {
    global region_nets region_buffers um
    set block [ord::get_db_block]
    set groups {}
    foreach group [bisect $leaves [expr {max(1, round([llength $leaves] / double($per_region)))}]] {
        set distance 0
        foreach point $group { incr distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] }
        lappend groups [list [expr {$distance / [llength $group]}] $group]
    }
    set index 0
    foreach entry [lsort -integer -index 0 $groups] {
        set group [lindex $entry 1]
        set buffer [new_cell ${stem}_region_buffer_$index sky130_fd_sc_hd__clkbuf_16 \
            $x [expr {$y - (10 + 10 * $index) * $um}]]
        [$buffer findITerm A] connect $driver_net
        set net [odb::dbNet_create $block ${stem}_region_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        foreach point $group { [lindex $point 2] connect $net }
        lappend region_nets [$net getName]
        lappend region_buffers $buffer
        incr index
    }
}

# Every branch has regions of at most eight leaves. Regions of 11 and 22
# leaves spread their leaves by up to 0.2 ns (trial R1).
set leaf_size 20
set leaf_reach [expr {220 * $um}]
set per_region 8
set leaf_count 0
set branches [list [list $centre_buffer $fanout $flop_sinks core_clock]]
foreach gate $gates {
    set name [$gate getName]
    if {[string match u_search_gate* $name]} {
        set stem search_clock
    } elseif {[string match u_decode_gate* $name]} {
        set stem decode_clock
    } else {
        regsub {^u_} [regsub -all {[^A-Za-z0-9]+} [regsub {\.u_cell$} $name {}] _] {} stem
        set stem ${stem}_clock
    }
    set gated_net [[$gate findITerm GCLK] getNet]
    lappend branches [list $gate $gated_net [sinks_of $gated_net] $stem]
}
foreach branch $branches {
    lassign $branch driver driver_net sinks stem
    if {[llength $sinks] == 0} {
        error "cts: [$driver getName] clocks nothing"
    }
    set leaves [make_leaves $sinks $stem $leaf_size $leaf_reach]
    incr leaf_count [llength $leaves]
    lassign [centre $driver] x y
    drive_regions $driver_net $stem $leaves $per_region $x $y
}
puts "cts: [llength $flop_sinks] free flops, $leaf_count leaf buffers, [llength $region_nets] region nets"

# TWIN DRIVERS

# A driver with many region buffers sets the pace: in trial R1 the search
# gates took 0.75 ns with four buf_16 each and the centre buffer 0.65 ns with
# seventeen loads, against 0.50 ns for a gate with one. Each driver therefore
# keeps the first few regions of its column, and twins on its trunk, placed
# beside the rest of the column, take the others in runs of the same size. A
# gate's twin takes the same enable and test enable, so every part of its
# branch is gated alike.
proc twin {driver output name x y regions} {
    set block [ord::get_db_block]
    set copy [new_cell $name [[$driver getMaster] getName] $x $y]
    foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal]} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
    set net [odb::dbNet_create $block ${name}_output]
    $net setSigType CLOCK
    [$copy findITerm $output] connect $net
    foreach buffer $regions {
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $net
    }
    return $copy
}
proc share_regions {driver output limit} {
    global region_buffers um centre_x
    set driven [[$driver findITerm $output] getNet]
    set own {}
    foreach buffer $region_buffers {
        if {[[$buffer findITerm A] getNet] eq $driven} { lappend own $buffer }
    }
    set parts [expr {int(ceil([llength $own] / double($limit)))}]
    if {$parts < 2} { return {} }
    set run [expr {int(ceil([llength $own] / double($parts)))}]
    lassign [centre $driver] x y
    set side [expr {$x < $centre_x ? -1 : 1}]
    set copies {}
    for {set part 1} {$part < $parts} {incr part} {
        set regions [lrange $own [expr {$part * $run}] [expr {($part + 1) * $run - 1}]]
        set middle [lindex [centre [lindex $regions [expr {[llength $regions] / 2}]]] 1]
        lappend copies [twin $driver $output [$driver getName]_twin_$part \
            [expr {$x + $side * 12 * $um}] $middle $regions]
    }
    return $copies
}
set region_limit 4
set gate_region_limit 3
set centre_twins [share_regions $centre_buffer X $region_limit]
set twins {}
foreach gate $gates {
    lappend twins {*}[share_regions $gate GCLK $gate_region_limit]
}
lappend gates {*}$twins
puts "cts: [llength $centre_twins] centre buffer twins, [llength $twins] gate twins"
global_connect

# The trunk is legalised and then locked, because the tree builder moves the
# driver of each net that it is given to the middle of that net's sinks.
set trunk_cells [list $core_mux $ring_mux $pin_buffer $search_pin_buffer $store_pin_buffer $free_pin_buffer $centre_buffer {*}$centre_twins {*}$gates]
foreach inst [$block getInsts] {
    if {[string match *_region_buffer_* [$inst getName]] || [string match *_port_buffer [$inst getName]]} {
        lappend trunk_cells $inst
    }
}
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus LOCKED }

# Clock nets route on met3 and met4, one for each direction, so their wires
# are estimated with the mean of the two layers' values from the platform.
set_wire_rc -clock -resistance 1.567e-04 -capacitance 1.815e-04

# The ring tree comes from the tree builder. A net behind a gate gets a
# tree only if it is listed.
set ring_net [[$ring_mux findITerm X] getNet]
set ring_nets [list [$ring_net getName]]
foreach iterm [$ring_net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] in $gate_masters} {
        lappend ring_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
    }
}
clock_tree_synthesis -clk_nets $ring_nets \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -apply_ndr none
set_propagated_clock [all_clocks]

# SRAM CLOCK LEAVES

# The SRAM clock pins of each quarter of the die get a region net of their
# own from a driver of their own at the centre, and each pin's clock gate stands beside the pin as its
# leaf, so that the pins pass as many stages as the flops. A macro's clk0 and clk1 lie on opposite edges,
# and a net that served both edges of a column ran round the macros (run B5:
# 2,057 um, 0.29 ns of wire to the outer pins, 3.374 ns at the pin against a
# latest flop at 3.298 ns), so the pins on the die's side of a column get a
# region of their own.
set die [$block getDieArea]
set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
set sram_regions {}
set sram_leaves {}
set sram_driver [new_cell core_clock_sram_buffer sky130_fd_sc_hd__clkbuf_16 $centre_x [expr {$centre_y + 25 * $um}]]
[$sram_driver findITerm A] connect $free_trunk
set sram_fanout [odb::dbNet_create $block core_clock_sram_fanout]
$sram_fanout setSigType CLOCK
[$sram_driver findITerm X] connect $sram_fanout
foreach column {west east} {
    foreach half {lower upper} {
        foreach edge {inner outer} {
            set pins {}
            foreach pair $sram_gates {
                set iterm [lindex $pair 0]
                lassign [$iterm getAvgXY] found pin_x pin_y
                set macro_box [[$iterm getInst] getBBox]
                set macro_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
                set outer [expr {$column eq "west" ? $pin_x < $macro_x : $pin_x > $macro_x}]
                if {($pin_x < $die_middle_x) == ($column eq "west") && ($pin_y < $die_middle_y) == ($half eq "lower")
                    && $outer == ($edge eq "outer")} {
                    lappend pins $pair
                }
            }
            if {[llength $pins] == 0} continue
            set side ${column}_${half}_$edge
            set buffer [new_cell sram_clock_region_buffer_$side sky130_fd_sc_hd__clkbuf_16 \
                [expr {$centre_x + ($column eq "west" ? -20 : 20) * $um}] \
                [expr {$centre_y + ($half eq "lower" ? 20 : 30) * $um + ($edge eq "outer" ? 5 : 0) * $um}]]
            [$buffer findITerm A] connect $sram_fanout
            set region [odb::dbNet_create $block sram_clock_region_$side]
            $region setSigType CLOCK
            [$buffer findITerm X] connect $region
            lappend region_nets [$region getName]
            lappend region_buffers $buffer
            lappend sram_regions $buffer
            foreach pair $pins {
                lassign $pair iterm gate
                lassign [$iterm getAvgXY] found pin_x pin_y
                move_cell $gate $pin_x $pin_y
                lappend sram_leaves $gate
                [$gate findITerm CLK] connect $region
                [[$gate findITerm GCLK] getNet] setSigType CLOCK
            }
            puts "cts: [llength $pins] SRAM clock pins on sram_clock_region_$side"
        }
    }
}
global_connect
detailed_placement

# BALANCE

# Region wires differ in length, so regions near the centre arrive early.
# Every flop region buffer steps down in size, a round at a time, while its
# earliest leaf is more than 0.15 ns ahead of the target. The target is the
# latest leaf among the regions still at full size, taken again each round,
# because every step lightens a driver and makes its other regions earlier.
# A step that puts the region's latest leaf more than 0.03 ns past the
# target, or a clock edge slower than 0.2 ns at ss on one of its flops, is
# taken back, and the buffer never takes that size again. The sizes
# alternate buf and clkbuf to make the steps small.
#
# The SRAM regions set no target but are balanced into a band of their own,
# 0.05 to 0.17 ns ahead of the target, inside the flops' window here. Pins
# read up to 0.065 ns earlier and 0.21 ns later in the sign-off extraction
# than here (run D1), while the flops' window widened at both ends.
proc sink_span {net} {
    set earliest inf
    set latest 0.0
    set slew 0.0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set arrival [get_property $pin arrival_max_rise]
        set earliest [expr {min($earliest, $arrival)}]
        set latest [expr {max($latest, $arrival)}]
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    return [list $earliest $latest $slew]
}
proc leaf_net {leaf} {
    set output [expr {[string match *sdlclkp* [[$leaf getMaster] getName]] ? "GCLK" : "X"}]
    return [[$leaf findITerm $output] getNet]
}
proc region_span {buffer} {
    set earliest inf
    set latest 0.0
    set slew 0.0
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [sink_span [leaf_net [$iterm getInst]]] low high edge
        set earliest [expr {min($earliest, $low)}]
        set latest [expr {max($latest, $high)}]
        set slew [expr {max($slew, $edge)}]
    }
    return [list $earliest $latest $slew]
}
# A small gated bank near the centre has one region and a short wire, and
# arrived 0.72 ns ahead of the target at clkbuf_4 (trial Q1), so the steps
# go on into clkbuf_2 and the kit's clock delay buffers.
set sizes {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
# Free regions start at buf_16, which drives a long region wire with a
# sharper edge. On clkbuf_16 some of them gave their flops a 0.235 ns edge at
# ss before any step (trial R2).
set free_sizes [linsert $sizes 0 sky130_fd_sc_hd__buf_16]

# A region that is early throughout is delayed at its driver, because a
# smaller region buffer slows the edge on its long wire. Each driver of flop
# regions, twins included, steps down in size while its latest leaf is more
# than 0.2 ns ahead of the target. Regions are ordered by distance in their
# columns, so a driver serves regions of about the same delay.
set driver_steps {
    sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2
}
set gate_steps {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_1}

set size_index {}
set ceiling {}
proc step_cell {inst steps early late} {
    global size_index ceiling
    set name [$inst getName]
    if {![dict exists $size_index $name]} { dict set size_index $name 0 }
    if {![dict exists $ceiling $name]} { dict set ceiling $name [llength $steps] }
    set index [dict get $size_index $name]
    if {$late && $index > 0} {
        dict set ceiling $name $index
        incr index -1
    } elseif {$early && !$late && $index + 1 < [dict get $ceiling $name]} {
        incr index
    } else {
        return 0
    }
    dict set size_index $name $index
    replace_cell $name [lindex $steps $index]
    return 1
}

# A resized buffer may grow onto a tap, so the region buffers are unlocked
# for the legalisation that follows (run K1: a buf_16 over a tap cell).
set region_steps {}
set region_driver {}
set drivers {}
foreach buffer $region_buffers {
    $buffer setPlacementStatus PLACED
    set name [$buffer getName]
    dict set size_index $name 0
    dict set region_steps $name [expr {[string match core_clock_* $name] ? $free_sizes : $sizes}]
    replace_cell $name [lindex [dict get $region_steps $name] 0]
    if {$buffer in $sram_regions} continue
    set driver [[[$buffer findITerm A] getNet] getFirstOutput]
    dict set region_driver $name [$driver getInst]
    if {[$driver getInst] ni $drivers} { lappend drivers [$driver getInst] }
}
foreach driver $drivers {
    $driver setPlacementStatus PLACED
    dict set size_index [$driver getName] 0
}
set window 0.15
set driver_window 0.2
set overshoot 0.03
set slew_limit 0.20
set sram_band {0.17 0.05}
set base_slew {}
set rounds 16
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set span {}
    foreach buffer $region_buffers { dict set span [$buffer getName] [region_span $buffer] }
    set full_size {}
    set flop_latest {}
    set driver_latest {}
    foreach buffer $region_buffers {
        if {$buffer in $sram_regions} continue
        set name [$buffer getName]
        lassign [dict get $span $name] earliest latest slew
        if {$round == 1} { dict set base_slew $name $slew }
        lappend flop_latest $latest
        set driver [dict get $region_driver $name]
        if {[dict get $size_index $name] == 0 && [dict get $size_index [$driver getName]] == 0} {
            lappend full_size $latest
        }
        if {![dict exists $driver_latest [$driver getName]] || [dict get $driver_latest [$driver getName]] < $latest} {
            dict set driver_latest [$driver getName] $latest
        }
    }
    # The target holds at its second round's value at most. With the store
    # gates on a trunk of their own it otherwise rose in every round, to
    # 5.96 ns, with regions stepped down to delay buffers (trial W9).
    set target [tcl::mathfunc::max {*}[expr {[llength $full_size] ? $full_size : $flop_latest}]]
    if {$round > 2} { set target [expr {min($target, $second_target)}] }
    if {$round == 2} { set second_target $target }
    puts [format "cts: balance round %d, flop regions %.3f to %.3f ns, target %.3f ns" $round \
        [tcl::mathfunc::min {*}$flop_latest] [tcl::mathfunc::max {*}$flop_latest] $target]
    set changed 0
    set moved {}
    foreach driver $drivers {
        set latest [dict get $driver_latest [$driver getName]]
        set steps [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? $gate_steps : $driver_steps}]
        set early [expr {$round < $rounds && $latest < $target - $driver_window}]
        if {[step_cell $driver $steps $early [expr {$latest > $target + $overshoot}]]} {
            lappend moved $driver
            incr changed
        }
    }
    foreach buffer $region_buffers {
        set name [$buffer getName]
        lassign [dict get $span $name] earliest latest slew
        if {$buffer in $sram_regions} {
            set early [expr {$round < $rounds && $latest < $target - [lindex $sram_band 0]}]
            set late [expr {$latest > $target - [lindex $sram_band 1]}]
        } else {
            if {[dict get $region_driver $name] in $moved} continue
            set early [expr {$round < $rounds && $earliest < $target - $window}]
            set late [expr {$latest > $target + $overshoot ||
                            $slew > max($slew_limit, [dict get $base_slew $name] + 0.005)}]
        }
        incr changed [step_cell $buffer [dict get $region_steps $name] $early $late]
    }
    if {$changed == 0} break
}

# When the rounds run out, a region that skipped its step behind a moving
# driver stays where it was (two free regions 0.37 ns late at clkbuf_2 after
# the store gates came in), and a driver whose latest region is just inside
# its 0.2 ns window keeps its other regions early (free regions 0.55 ns
# ahead of the target at clkbuf_4, trial W3). Drivers and regions therefore
# settle against the target of the last round, a driver until its latest
# region is within 0.1 ns of the target.
set settle_window 0.1
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set span {}
    set driver_latest {}
    foreach buffer $region_buffers {
        if {$buffer in $sram_regions} continue
        set name [$buffer getName]
        dict set span $name [region_span $buffer]
        set latest [lindex [dict get $span $name] 1]
        set driver [[dict get $region_driver $name] getName]
        if {![dict exists $driver_latest $driver] || [dict get $driver_latest $driver] < $latest} {
            dict set driver_latest $driver $latest
        }
    }
    set changed 0
    set moved {}
    foreach driver $drivers {
        set latest [dict get $driver_latest [$driver getName]]
        set steps [expr {[string match *sdlclkp* [[$driver getMaster] getName]] ? $gate_steps : $driver_steps}]
        if {[step_cell $driver $steps [expr {$latest < $target - $settle_window}] [expr {$latest > $target + $overshoot}]]} {
            lappend moved $driver
            incr changed
        }
    }
    foreach buffer $region_buffers {
        if {$buffer in $sram_regions} continue
        set name [$buffer getName]
        if {[dict get $region_driver $name] in $moved} continue
        lassign [dict get $span $name] earliest latest slew
        set early [expr {$earliest < $target - $window}]
        set late [expr {$latest > $target + $overshoot ||
                        $slew > max($slew_limit, [dict get $base_slew $name] + 0.005)}]
        incr changed [step_cell $buffer [dict get $region_steps $name] $early $late]
    }
    puts "cts: settling round $round, $changed resized"
    if {$changed == 0} break
}

# LEAVES

# Inside a region the leaves nearest its buffer arrive first, by up to
# 0.2 ns on a long region wire (trial R1). Leaves start as clkbuf_8, since
# clkbuf_16 leaves took 3.8 mW of internal power on the workload (run D13).
# A flop leaf more than 0.12 ns ahead of the target steps down to clkbuf_4,
# and one that is late or whose edge is too slow steps up to clkbuf_16,
# under the rules of the regions.
set leaf_window 0.12
set leaf_steps {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4}
set flop_leaves {}
foreach buffer $region_buffers {
    if {$buffer in $sram_regions} continue
    foreach iterm [[[$buffer findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend flop_leaves [$iterm getInst]
            dict set size_index [[$iterm getInst] getName] 1
        }
    }
}
set rounds 4
for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -placement
    set changed 0
    foreach leaf $flop_leaves {
        lassign [sink_span [leaf_net $leaf]] earliest latest slew
        if {$round == 1} { dict set base_slew [$leaf getName] $slew }
        set early [expr {$round < $rounds && $earliest < $target - $leaf_window}]
        set late [expr {$latest > $target + $overshoot ||
                        $slew > max($slew_limit, [dict get $base_slew [$leaf getName]] + 0.005)}]
        incr changed [step_cell $leaf $leaf_steps $early $late]
    }
    puts "cts: leaf round $round, $changed resized"
    if {$changed == 0} break
}

# A region's steps move its pins by 0.1 to 0.25 ns on the long wire, so some
# regions stop short of the band (runs, M2: four pins 0.05 ns below it).
# Each SRAM port gate, which drives one clock pin of 7 fF, then steps on its
# own under the same rules, judged at its pin. sdlclkp_1 gave the pin a
# 160 ps edge at tt (trial Q3), so the steps end at sdlclkp_2.
set leaf_sizes {sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2}
proc sram_pin_arrival {gate} {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
        }
    }
    error "cts: [$gate getName] drives no SRAM clock pin"
}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set trimmed 0
    foreach gate $sram_leaves {
        set arrival [sram_pin_arrival $gate]
        incr trimmed [step_cell $gate $leaf_sizes [expr {$arrival < $target - [lindex $sram_band 0]}] \
            [expr {$arrival > $target - [lindex $sram_band 1]}]]
    }
    puts "cts: SRAM leaf trim round $round, $trimmed resized"
    if {$trimmed == 0} break
}
estimate_parasitics -placement
foreach buffer $sram_leaves {
    puts [format "cts: %s %s %.3f ns at the pin" [$buffer getName] [[$buffer getMaster] getName] \
        [sram_pin_arrival $buffer]]
}
foreach driver $drivers {
    puts "cts: [$driver getName] [[$driver getMaster] getName]"
}
foreach buffer $region_buffers {
    puts [format "cts: %s %s %.3f to %.3f ns, edge %.3f ns" [$buffer getName] [[$buffer getMaster] getName] \
        {*}[region_span $buffer]]
}

# TRUNK WIRES

# The trunks get double width and spacing on met3 and met4 to halve their
# resistance and coupling. The region nets keep the default rule, because
# the global router's incremental pass stopped with a heap underflow
# (GRT-0183) on a region net that carried it (runs, G3).
create_ndr -name clock_trunk -width {met3 0.6 met4 0.6} -spacing {met3 0.6 met4 0.6}
assign_ndr -ndr clock_trunk -net core_clock_trunk
assign_ndr -ndr clock_trunk -net core_clock_free_trunk
assign_ndr -ndr clock_trunk -net core_clock_search_trunk
assign_ndr -ndr clock_trunk -net core_clock_store_trunk

detailed_placement
check_placement
foreach inst $trunk_cells { $inst setPlacementStatus PLACED }

if {[info exists ::env(CTS_TRIAL)]} {
    estimate_parasitics -placement
    report_clock_latency -clock clk_core
    write_db $db_dir/7_cts_trial.odb
    exit
}

# PORT BUDGETS AFTER THE TREE

# The port budgets count from the registers' mean clock arrival, which only
# exists now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew
report_worst_slack -max
report_worst_slack -min

# REPAIR

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.05

# Cells that the repairs left larger than their paths need are sized down
# again, keeping 0.3 ns of setup slack as the global route's repair does.
# This took 0.7 mW off the workload's estimate at the tree (trial W3).
repair_timing -recover_power 100 -setup_margin 0.3
detailed_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $db_dir/7_cts.odb
