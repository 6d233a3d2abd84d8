# Usage: SPARES_DB=build/acq/11_final.odb SPARES_FILE=build/acq/views/acq_spares.csv \
#   [SPARES_USED=build/acq_eco/12_alarms_spares.txt] openroad -no_init -exit scripts/spare_inventory.tcl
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

# SPARES IN USE

set used {}
if {[info exists ::env(SPARES_USED)]} {
    if {[catch {open $::env(SPARES_USED) r} channel] || [catch {read $channel} text]} {
        puts "FAIL: cannot read the used spare list $::env(SPARES_USED)"
        exit 1
    }
    close $channel
    set unknown 0
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || $name in $used} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^spare_(g[0-9]+)_} $name -> group] || ![dict exists $groups $group] ||
            $inst ni [dict get $groups $group] || [string match *__conb_1 [[$inst getMaster] getName]]} {
            puts "FAIL: $name of $::env(SPARES_USED) is not a spare cell of $::env(SPARES_DB)"
            incr unknown
        }
        lappend used $name
    }
    if {$unknown} { exit 1 }
    if {[llength $used] == 0} {
        puts "FAIL: $::env(SPARES_USED) names no spare cell"
        exit 1
    }
}

# One line a cell, with its group's centre, so that a fix can pick the
# nearest group and then its cells.
set lines [list "group,group_x_um,group_y_um,instance,master,x_um,y_um,orientation,used"]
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
        lappend lines [format "%s,%.2f,%.2f,%s,%s,%.3f,%.3f,%s,%s" $group $x $y [$inst getName] \
            [[$inst getMaster] getName] [expr {$left / $units}] [expr {$bottom / $units}] [$inst getOrient] \
            [expr {[$inst getName] in $used ? "yes" : "no"}]]
        incr cells
    }
}
set channel [open $::env(SPARES_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "spare_inventory: $::env(SPARES_FILE): $cells cells in [dict size $groups] groups, [llength $used] used"
