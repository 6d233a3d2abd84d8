# Usage: SPARES_DB=build/acq/11_final.odb SPARES_FILE=build/acq/views/acq_spares.csv \
#   openroad -no_init -exit scripts/spare_inventory.tcl
foreach name {SPARES_DB SPARES_FILE} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
if {![file readable $::env(SPARES_DB)]} {
    puts "FAIL: cannot read $::env(SPARES_DB)"
    exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $::env(SPARES_DB)
set block [[$db getChip] getBlock]
set units [expr {double([$block getDefUnits])}]

# GROUPS

set groups {}
foreach inst [$block getInsts] {
    if {[string match *__fill_* [[$inst getMaster] getName]]} continue
    if {[regexp {^spare_(g[0-9]+)_} [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {[dict size $groups] == 0} {
    puts "FAIL: $::env(SPARES_DB) holds no spare cell"
    exit 1
}

# One line a cell, with its group's centre, so that a fix can pick the
# nearest group and then its cells.
set lines [list "group,group_x_um,group_y_um,instance,master,x_um,y_um,orientation"]
set cells 0
foreach group [lsort [dict keys $groups]] {
    set members [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $groups $group]]
    set x 0.0
    set y 0.0
    foreach inst $members {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
    }
    set x [expr {$x / [llength $members]}]
    set y [expr {$y / [llength $members]}]
    foreach inst $members {
        lassign [$inst getLocation] left bottom
        lappend lines [format "%s,%.2f,%.2f,%s,%s,%.3f,%.3f,%s" $group $x $y [$inst getName] \
            [[$inst getMaster] getName] [expr {$left / $units}] [expr {$bottom / $units}] [$inst getOrient]]
        incr cells
    }
}
set channel [open $::env(SPARES_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "spare_inventory: $::env(SPARES_FILE): $cells cells in [dict size $groups] groups"
