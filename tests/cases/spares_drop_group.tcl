# Bad input for the floorplan check: the spare stage without the group
# nearest the core's centre.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARES_DB)
set block [[$db getChip] getBlock]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]

set nearest ""
set best 1e18
foreach inst [$block getInsts] {
    if {![regexp {^spare_(g[0-9]+)_tie$} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    set distance [expr {hypot([$box xMin] - $centre_x, [$box yMin] - $centre_y)}]
    if {$distance < $best} {
        set best $distance
        set nearest $group
    }
}
if {$nearest eq ""} {
    puts "spares_drop_group: no spare group in $::env(SPARES_DB)"
    exit 1
}

set nets {}
foreach net [$block getNets] {
    if {![string match spare_${nearest}_* [$net getName]]} continue
    $net setDoNotTouch 0
    lappend nets $net
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_${nearest}_* [$inst getName]]} continue
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
}
foreach net $nets {
    odb::dbNet_destroy $net
}
odb::write_db $db $::env(SPARES_BAD_DB)
puts "spares_drop_group: removed $removed cells of spare group $nearest"
