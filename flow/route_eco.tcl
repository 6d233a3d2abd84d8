# The router can stop on a net that it did not touch: on a pin that lost its
# access points beside a new or resized cell (DRT-1231), or on a net whose
# wires it had left broken in an earlier pass (DRT-0206, the clock trunk in
# run B1). That net then loses its wires, and the route starts again from
# the guides.
proc route_changed {report} {
    set block [ord::get_db_block]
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
        if {$nets eq ""} { error "route: detailed_route failed: $message" }
        foreach name [lsort -unique $nets] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "route: no net $name" }
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            puts "route: detailed_route stopped on $name, which is routed again"
        }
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
