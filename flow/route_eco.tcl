# Routing of a routed design after an ECO: the router's stops, its leftover
# violations and the antenna rounds, so that a stage that edits a routed
# database always saves a clean one, and the timing that it reads afterwards
# is that of complete wires.

# Nets with a non-default rule (the clock trunk).
proc ruled_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend nets [$net getName] }
    }
    return $nets
}

proc destroy_wires {names why} {
    set block [ord::get_db_block]
    foreach name [lsort -unique $names] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        puts "route: $name $why, and is routed again"
    }
}

# Nets that lose their wires and get new guides from an incremental global
# route: connecting a load again marks a net for it. A trunk routed again
# from its old guides can stay open or in violation: in run D3's second
# functional round the trunk was left open at its pin buffer with nothing
# reported, and in run D11 the three trunks, routed again from their old
# guides after DRT-0206, left five violations on the search trunk that no
# further route cleared.
proc renew_guides {names} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "route: no net $name" }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            $iterm disconnect
            $iterm connect $net
            break
        }
        puts "route: $name is routed again from new guides"
    }
}

# Wires destroyed for a new route: nets with a non-default rule get new
# guides (renew_guides), the others keep theirs.
proc reroute_nets {names why} {
    set ruled [ruled_nets]
    set renew {}
    set plain {}
    foreach name [lsort -unique $names] {
        if {$name in $ruled} { lappend renew $name } else { lappend plain $name }
    }
    destroy_wires $plain $why
    if {[llength $renew] > 0} {
        puts "route: [join $renew {, }] [expr {[llength $renew] > 1 ? {have} : {has}}] a non-default rule and $why"
        global_route -start_incremental
        renew_guides $renew
        global_route -end_incremental
    }
}

# Read back from a database, the trunks' own jogs at double width show to
# the router as met3 spacing violations (36 on run D13's functional ECO
# database, every one on core_clock_trunk alone). The router then routes the
# trunk again beside its pin buffer, and the database it writes lacks the
# trunk's met4 run, which the next step finds open (DRT-0206). Under the
# default rules the same wires read clean. An ECO route therefore takes the
# rule off every routed net that carries one, and the router writes those
# wires at the default width from then on.
proc release_rules {} {
    set released {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
        $net setNonDefaultRule NULL
        lappend released [$net getName]
    }
    if {[llength $released] > 0} {
        puts "route: [join $released {, }] routed under the default rules from here on"
    }
}

# The router can stop on a net that it did not touch: on a pin that lost its
# access points beside a new or resized cell (DRT-1231), or on a net whose
# wires it had left broken (DRT-0206). That net then loses its wires, and the
# route starts again. DRT-0206 names the net only on the terminal, in a line
# "checkConnectivity break, net", which the session's own capture does not
# hold. In an ECO step (flow/eco.tcl) the session then stops, and the driver
# reads the net from the session's output and runs the step again with that
# net's wires destroyed (ECO_OPEN_NETS). Elsewhere the nets with a
# non-default rule are routed again: in runs B1, D11 and D12 the broken net
# was the clock trunk. Routing all three trunks again is no cure in an ECO:
# in runs D11 and D12 the search trunk, which had not been broken, then kept
# five Recheck violations through every round, from old and from new guides.
proc route_changed {report} {
    set block [ord::get_db_block]
    release_rules
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $report -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} return
        set nets {}
        foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $log] {
            set iterm [$block findITerm $pin]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "route: no net on $pin" }
            lappend nets [[$iterm getNet] getName]
        }
        foreach {line name} [regexp -all -inline {checkConnectivity break, net (\S+)} $log] {
            lappend nets $name
        }
        if {$nets eq "" && [string match *DRT-0206* "$message $log"]} {
            if {[info exists ::env(ECO_STEP)]} { error "route: DRT-0206 on a net that only the terminal names" }
            set nets [ruled_nets]
        }
        if {$nets eq ""} { error "route: detailed_route failed: $message" }
        reroute_nets $nets "stopped the router"
    }
    error "route: detailed_route still stops after [expr {$attempt - 1}] attempts"
}

# Nets named in a router report, power aside.
proc violating_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} { lappend nets $name }
    }
    return $nets
}

# A route of a routed design, then up to three rounds in which every net in
# a violation loses its wires and is routed again from its guides. The
# router checks connectivity only once no violation is left, so a net that
# it leaves broken shows only then (the clock trunk in run B1). Returns the
# number of nets still in violation.
proc route_clean {report} {
    route_changed $report
    for {set round 1} {$round <= 3} {incr round} {
        set nets [violating_nets $report]
        puts "route: [llength $nets] nets in violation after round [expr {$round - 1}]"
        if {[llength $nets] == 0} { return 0 }
        reroute_nets $nets "is in a router violation"
        route_changed $report
    }
    set left [llength [violating_nets $report]]
    puts "route: $left nets in violation after the last round"
    return $left
}

# EDITS ON A ROUTED DESIGN

# Cells of the routed design stay where they are, and only new and resized
# cells are legalised. A net loses its wires when its pins changed in any
# way (a buffer, a clone, a swap of like pins or a moved cell), and the
# router routes it again. Returns the number of such nets.
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return [lsort $terms]
}

proc eco_edit {edits report {route 1}} {
    set block [ord::get_db_block]
    set before {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set before [$net getName] [net_terms $net]
    }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    uplevel 1 $edits

    # Each locked cell gets its own status back afterwards, so the macros
    # stay FIRM (run B1 had left them PLACED).
    set status {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            dict set status $name [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name placement} $status {
        [$block findInst $name] setPlacementStatus $placement
    }
    check_placement

    set touched 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [net_terms $net]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr touched
    }
    puts "eco: $touched new or changed nets to route again"
    global_route -end_incremental

    # A route of a routed design with nothing to route costs the router's
    # first passes (about ten minutes here) and changes nothing.
    if {$route && $touched > 0} {
        route_clean $report
    }
    return $touched
}

# THE CHANGED LONG NETS ON MET3 AND MET4

# On a routed database the global router routes only the nets without wires
# and counts none of the others: run on the detailed route of run B4 with no
# net changed, it reported "Routed nets: 0" and 0% use on every layer. On
# that empty grid the edit's incremental route put the changed long nets
# largely on met1 and met2, whose wires have 5.7 times the resistance of
# met3's and met4's a micron (platform setRC.tcl): in run B4's first round
# the net of _067093_ went from 366/536/384/522 um on met1/met2/met3/met4 to
# 715/1,066/0/0 um, and the worst path lost 0.68 ns to the route. The full
# global route of stage 8 leaves met3 and met4 at 11% and 6% use. So a
# changed net whose pins span min_length um or more (half the perimeter of
# their box) gets a global route of its own on met3 and met4, its pins
# reached by vias. The bound of 100 um keeps a met1 wire under 90 ohm;
# shorter nets were not tried on met3 and met4. They keep the
# guides of the incremental route: for this route they are marked special,
# which the global router passes over. Changed nets are those of two or
# more pins without wires.
#
# Where many such nets share a few gcells, met3 and met4 alone overflow
# there, and the router's overflow passes send nets the long way round: in
# run D12's first functional round 78 of 428 nets came out over twice their
# pins' span, net _035831_ with 1,716 um of met3 and met4 for a span of
# 321 um, and the worst path lost 1.4 ns on it. A net whose route on met3
# and met4 is more than 1.5 times its incremental route plus 50 um is
# routed once more on met1 to met4.
proc guide_length {net} {
    set length 0
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        incr length [expr {max([$box dx], [$box dy])}]
    }
    set gcell [expr {round(6.9 * [[ord::get_db_block] getDefUnits])}]
    return [expr {max(0, $length - [llength [$net getGuides]] * $gcell)}]
}

proc lift_long_nets {min_length} {
    global clock_layers signal_layers
    set block [ord::get_db_block]
    set limit [expr {round($min_length * [$block getDefUnits])}]
    set short {}
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] ne "NULL"} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $limit} { lappend short $net } else { lappend long $net }
    }
    puts "eco: [llength $long] changed nets span $min_length um or more and go to met3 and met4,\
        [llength $short] shorter ones keep their guides"
    if {[llength $long] == 0} return
    set before {}
    foreach net $long { dict set before [$net getName] [guide_length $net] }
    foreach net $short { $net setSpecial }
    set_routing_layers -signal met3-met4 -clock $clock_layers
    # The detailed router resolves an overflow of a few edges; the route
    # step's rounds then see any violation that it leaves.
    global_route -congestion_iterations 50 -allow_congestion -verbose

    set detoured {}
    set lifted {}
    foreach net $long {
        set length [guide_length $net]
        if {$length > 1.5 * [dict get $before [$net getName]] + 50 * [$block getDefUnits]} {
            lappend detoured $net
        } else {
            lappend lifted $net
        }
    }
    puts "eco: [llength $detoured] of them go the long way round on met3 and met4 and are routed on met1 to met4"
    if {[llength $detoured] > 0} {
        foreach net $lifted { $net setSpecial }
        set_routing_layers -signal $signal_layers -clock $clock_layers
        global_route -congestion_iterations 50 -allow_congestion -verbose
        foreach net $lifted { $net clearSpecial }
    }
    foreach net $short { $net clearSpecial }
}

# ANTENNAS

# Pins in violation, from the router's antenna report: a list of
# {net instance pin master} for each pin with a VIOLATED line.
proc antenna_pins {file} {
    check_antennas -report_file $file
    set channel [open $file]
    set pins {}
    set net ""
    set pin ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^Net: (\S+)} $line -> net]} {
            set pin ""
        } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+) \((\S+)\)} $line -> inst term master]} {
            set pin [list $net $inst $term $master]
        } elseif {[string match *VIOLATED* $line]} {
            if {$pin eq ""} { close $channel; error "antennas: a VIOLATED line outside a pin in $file" }
            if {$pin ni $pins} { lappend pins $pin }
        }
    }
    close $channel
    return $pins
}

# A data input of an SRAM at the end of a long met4 wire needs more diodes
# than fit beside the pin: in run B1, seven write-data nets of one capture
# memory came 650 um from a repeater in the middle channel, and after five
# diode iterations with a margin of 20% each still broke the met4 rule with
# 11 to 44 diodes (its LEF gives the pin a gate area of 0.06 um2, against
# 0.2475 for a buf_4 input). Such a pin gets a buffer of its own just
# outside the macro's halo, and the long wire then ends at that buffer's
# larger gate, beside the diodes already there. A pin on a side edge gets
# its buffer beside the lower or upper edge, whichever is nearer.
proc buffer_macro_pins {pins} {
    global sram_master macro_halo
    set block [ord::get_db_block]
    set count 0
    foreach pin $pins {
        lassign $pin net inst term master
        if {$master ne $sram_master} continue
        set macro [$block findInst $inst]
        set box [[$block findITerm $inst/$term] getBBox]
        set edge [$macro getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
            set y [expr {[microns [$edge yMin]] - $macro_halo - 4.0}]
        } else {
            set y [expr {[microns [$edge yMax]] + $macro_halo + 1.5}]
        }
        # Only letters, digits and underscores, so the names need no escape
        # in a netlist or a SPEF (a backslash from an escaped bracket broke
        # the SPEF reader in run B2).
        regsub -all {[^A-Za-z0-9_]+} $inst/$term _ name
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $inst/$term] \
            -location [list $x $y] -buffer_name antenna_buffer_$name -net_name antenna_net_$name
        puts "antennas: $inst/$term on $net gets a buffer at ($x, $y)"
        incr count
    }
    return $count
}

# Diodes go where the router's own antenna check finds a violation, with a
# margin on the ratio, and the touched nets are routed again. Run B1's three
# rounds without a margin or iterations left 8 of 116 nets, seven of them
# into SRAM data pins, which are buffered first.
proc antenna_rounds {report} {
    global db_dir
    for {set round 1} {$round <= 4} {incr round} {
        set pins [antenna_pins $db_dir/antenna_round_$round.rpt]
        puts "antennas: [llength $pins] pins in violation before round $round"
        if {[llength $pins] == 0} return
        if {[eco_edit {buffer_macro_pins $pins} $report] > 0} {
            set pins [antenna_pins $db_dir/antenna_round_$round.rpt]
            puts "antennas: [llength $pins] pins in violation after the macro pin buffers"
            if {[llength $pins] == 0} return
        }
        repair_antennas -iterations 5 -ratio_margin 20
        route_clean $report
    }
    puts "antennas: [llength [antenna_pins $db_dir/antenna_last.rpt]] pins in violation after the last round"
}
