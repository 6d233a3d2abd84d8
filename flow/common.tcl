proc read_libraries {} {
    global corner_libs sram_lib
    define_corners {*}[dict keys $corner_libs]
    dict for {corner lib} $corner_libs {
        read_liberty -corner $corner $lib
        read_liberty -corner $corner $sram_lib
    }
}

# Reopen a stage's database with both corners, the constraints of one mode
# (functional unless given) and the wire models.
proc open_stage {db {sdc ""}} {
    global func_sdc platform_dir signal_layers clock_layers dont_use
    read_libraries
    read_db $db
    read_sdc [expr {$sdc eq "" ? $func_sdc : $sdc}]

    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_dont_use $dont_use
}

proc find_macro {pattern} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one $sram_master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDefUnits])}]
}

# Middle channel of a column: from the top of its second macro to the bottom
# of its third, in um.
proc middle_channel {column} {
    set lower [[find_macro [lindex $column 4]] getBBox]
    set upper [[find_macro [lindex $column 7]] getBBox]
    return [list [microns [$lower yMax]] [microns [$upper yMin]]]
}

# The constraints live in the pin placer, not in the database, so every stage
# that places pins sets them again.
proc place_port_groups {} {
    global pin_groups pin_layers west_column east_column
    set die [[ord::get_db_block] getDieArea]
    set centre [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
    set taken {}
    foreach {side anchor span patterns} $pin_groups {
        switch $anchor {
            west_channel { lassign [middle_channel $west_column] low high }
            east_channel { lassign [middle_channel $east_column] low high }
            centre { set low $centre; set high $centre }
        }
        set middle [expr {($low + $high) / 2}]
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {[dict exists $taken $name]} continue
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend names $name
                    dict set taken $name $side
                    break
                }
            }
        }
        set edge [dict get {west left east right north top south bottom} $side]
        set start [expr {$middle - $span / 2.0}]
        set end [expr {$middle + $span / 2.0}]
        set_io_pin_constraint -pin_names $names -region $edge:$start-$end
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {![dict exists $taken [$bterm getName]]} {
            error "port [$bterm getName] belongs to no pin group"
        }
    }
    place_pins -hor_layers [lindex $pin_layers 0] -ver_layers [lindex $pin_layers 1]
}
