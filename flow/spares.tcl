source flow/settings.tcl
source flow/common.tcl

open_stage $db_dir/6_placed.odb
set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDefUnits]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc new_cell {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

# GROUP CONTENTS

# Each function takes the drive that the placed logic uses most, so that a
# spare matches the gates around it. Ties go to the smaller drive.
set counts {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__([a-z0-9]+)_([0-9]+)$} $name -> function drive]} {
        dict incr counts $function,$drive
    }
}
set group_cells {}
foreach {function count} $spare_functions {
    set best ""
    set best_count 0
    dict for {key used} $counts {
        lassign [split $key ,] found drive
        if {$found ne $function} continue
        if {$used > $best_count || ($used == $best_count && $drive < [lindex [split $best _] end])} {
            set best sky130_fd_sc_hd__${function}_$drive
            set best_count $used
        }
    }
    if {$best eq ""} {
        error "spares: the placed logic has no $function cell to take a drive from"
    }
    lappend group_cells $function $best $count
    puts "spares: $count x $best ($best_count in the logic)"
}

# SITES

proc inside {x y box margin} {
    lassign $box x0 y0 x1 y1
    return [expr {$x > $x0 - $margin && $x < $x1 + $margin && $y > $y0 - $margin && $y < $y1 + $margin}]
}

set core [$block getCoreArea]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
set keep_outs {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lappend keep_outs [list \
        [expr {[microns [$box xMin]] - [microns [$halo xMin]]}] [expr {[microns [$box yMin]] - [microns [$halo yMin]]}] \
        [expr {[microns [$box xMax]] + [microns [$halo xMax]]}] [expr {[microns [$box yMax]] + [microns [$halo yMax]]}]]
}
set macro_boxes $keep_outs
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend keep_outs [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc free_site {x y} {
    global core_box keep_outs spare_clearance
    lassign $core_box x0 y0 x1 y1
    if {$x < $x0 + $spare_clearance || $x > $x1 - $spare_clearance ||
        $y < $y0 + $spare_clearance || $y > $y1 - $spare_clearance} {
        return 0
    }
    foreach box $keep_outs {
        if {[inside $x $y $box $spare_clearance]} { return 0 }
    }
    return 1
}

# The free point nearest to a cell in a keep-out, on a 5 um raster.
proc free_site_near {x y} {
    global spare_plan_reach
    set best ""
    set best_distance $spare_plan_reach
    set steps [expr {int($spare_plan_reach / 5)}]
    for {set i -$steps} {$i <= $steps} {incr i} {
        for {set j -$steps} {$j <= $steps} {incr j} {
            set distance [expr {5.0 * hypot($i, $j)}]
            if {$distance >= $best_distance} continue
            set px [expr {$x + 5.0 * $i}]
            set py [expr {$y + 5.0 * $j}]
            if {[free_site $px $py]} {
                set best [list $px $py]
                set best_distance $distance
            }
        }
    }
    return $best
}

# Farthest-point placement over the rows: each new group goes to the point
# of the rows farthest from every group so far, until none is beyond the
# planning reach. The rows are sampled every 10 um, outside the macros and
# their halos, rather than the placed cells, because the clock tree, repair
# and hold buffers that come later also stand where no logic stood at
# placement (run D3: 17 of them beyond 150 um of a group, up to 222 um). A
# point in a keep-out lends its nearest free point instead. The reach is
# below the floorplan's limit, because legalization spreads each group.
lassign $core_box x0 y0 x1 y1
set samples {}
for {set y [expr {$y0 + 5.0}]} {$y < $y1} {set y [expr {$y + 10.0}]} {
    for {set x [expr {$x0 + 5.0}]} {$x < $x1} {set x [expr {$x + 10.0}]} {
        set placeable 1
        foreach box $macro_boxes {
            if {[inside $x $y $box 0.0]} {
                set placeable 0
                break
            }
        }
        if {$placeable} { lappend samples [list $x $y] }
    }
}

# A hexagonal grid of the planning reach seeds the groups, since it covers
# the most area for each group; farthest points then fill what it leaves.
set seeds {}
set pitch_x [expr {sqrt(3.0) * $spare_plan_reach}]
set pitch_y [expr {1.5 * $spare_plan_reach}]
set row 0
for {set y [expr {$y0 + $pitch_y / 2}]} {$y < $y1} {set y [expr {$y + $pitch_y}]} {
    for {set x [expr {$x0 + ($row % 2 ? $pitch_x : $pitch_x / 2)}]} {$x < $x1} {set x [expr {$x + $pitch_x}]} {
        set seed [expr {[free_site $x $y] ? [list $x $y] : [free_site_near $x $y]}]
        if {$seed ne ""} { lappend seeds $seed }
    }
    incr row
}

set distances {}
foreach point $samples { lappend distances 1e9 }
set sites {}
set target [lindex $seeds 0]
set seeds [lrange $seeds 1 end]
while 1 {
    if {$target eq ""} {
        error [format "spares: no free site within %.0f um of the point %.1f %.1f" $spare_plan_reach {*}$far]
    }
    lappend sites $target
    lassign $target sx sy
    set far_distance 0.0
    set index 0
    foreach point $samples distance $distances {
        lassign $point x y
        set distance [expr {min($distance, hypot($x - $sx, $y - $sy))}]
        lset distances $index $distance
        if {$distance > $far_distance} {
            set far_distance $distance
            set far $point
        }
        incr index
    }
    if {[llength $seeds] > 0} {
        set seeds [lassign $seeds target]
        continue
    }
    if {$far_distance <= $spare_plan_reach} break
    set target [expr {[free_site {*}$far] ? $far : [free_site_near {*}$far]}]
}
set sites [lsort -real -index 1 [lsort -real -index 0 $sites]]

# INSTANCES

# The legalizer keeps a free site beside a conb_1 only against cells that
# it moves, and a fixed tie cell would later get a repair or antenna cell
# abutting it, which breaks npc.2 (run T1). Each group therefore legalizes a
# slot two sites wider than its tie cell, which the tie cell then takes with
# a fixed fill_1 on either side.
set tie_master [$db findMaster sky130_fd_sc_hd__conb_1]
set guard_master [$db findMaster sky130_fd_sc_hd__fill_1]
set site_width [$guard_master getWidth]
set tie_sites [expr {[$tie_master getWidth] / $site_width}]
set slot_master ""
foreach lib [$db getLibs] {
    foreach master [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$lib getMasters]] {
        if {[$master getType] eq "CORE" && [$master getWidth] == ($tie_sites + 2) * $site_width &&
            [string match sky130_fd_sc_hd__* [$master getName]]} {
            set slot_master $master
            break
        }
    }
    if {$slot_master ne ""} break
}
if {$slot_master eq "" || [$tie_master getWidth] != $tie_sites * $site_width} {
    error "spares: no slot master of [expr {$tie_sites + 2}] sites"
}

set spares {}
set slots {}
set group 0
foreach site $sites {
    lassign $site x y
    set prefix [format "spare_g%03d" $group]
    set x [expr {round($x * $units)}]
    set y [expr {round($y * $units)}]
    lappend slots $prefix [new_cell ${prefix}_slot [$slot_master getName] $x $y]

    # Inputs go to the group's tie cell, resets and sets to its high side so
    # that a spare flop stays inactive. Outputs stay open.
    set low [odb::dbNet_create $block ${prefix}_lo]
    set high [odb::dbNet_create $block ${prefix}_hi]
    foreach {function master count} $group_cells {
        for {set index 0} {$index < $count} {incr index} {
            set inst [new_cell ${prefix}_${function}_$index $master $x $y]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
                    $iterm connect $high
                } else {
                    $iterm connect $low
                }
            }
            lappend spares $inst
        }
    }
    incr group
}

# LEGALIZATION

# Every placed cell is fixed while the spares are legalized, so they go into
# the gaps and closure after detailed placement is untouched. The legalizer
# ignores soft blockages, so hard copies keep the spares out of the channel
# mouths meanwhile.
set channel_copies {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend channel_copies [odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
foreach blockage $channel_copies {
    odb::dbBlockage_destroy $blockage
}

# TIE CELLS

foreach {prefix slot} $slots {
    lassign [$slot getLocation] x y
    set orient [$slot getOrient]
    odb::dbInst_destroy $slot
    foreach {name master offset} [list ${prefix}_tie $tie_master 1 ${prefix}_guard_0 $guard_master 0 \
            ${prefix}_guard_1 $guard_master [expr {$tie_sites + 1}]] {
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation [expr {$x + $offset * $site_width}] $y
        $inst setPlacementStatus FIRM
        lappend spares $inst
    }
    set tie [$block findInst ${prefix}_tie]
    [$tie findITerm LO] connect [$block findNet ${prefix}_lo]
    [$tie findITerm HI] connect [$block findNet ${prefix}_hi]
    [$block findNet ${prefix}_lo] setDoNotTouch 1
    [$block findNet ${prefix}_hi] setDoNotTouch 1
}
global_connect

# A spare flop is left free of dont_touch, since the tree builder stops on
# one (ODB-0370). Nothing else drives or reads it.
set area 0.0
set cells 0
foreach inst $spares {
    $inst setPlacementStatus FIRM
    set master [$inst getMaster]
    if {![regexp {__(s?e?df|fill_)} [$master getName]]} {
        $inst setDoNotTouch 1
    }
    if {$master eq $guard_master} continue
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cells
}
check_placement -verbose

puts [format "spares: %d cells in %d groups, %.0f um2, with %d fill_1 beside the tie cells" \
    $cells [llength $sites] $area [expr {2 * [llength $sites]}]]
write_db $db_dir/6_spares.odb
