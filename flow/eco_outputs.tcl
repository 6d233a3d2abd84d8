source flow/settings.tcl
source flow/common.tcl
source flow/route_eco.tcl

# SRAM outputs near their capacitance limit get a buffer of their own at
# the pin. In run D3 the router took dout1[15] of SC1 on a 150 um detour to
# its load, 30.0 fF against the view's 27.56, and neither ECO round's
# repair_design touched a net that a macro drives.
set ::clock_tree_built 1
open_stage $db_dir/10_eco_shift.odb
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $db_dir/10_eco_shift_$corner.spef
}
set bound 0.75                 ;# of the pin's limit, for the sign-off extraction's spread

# The limit of the output buses, in pF, from the SRAM's view.
set channel [open $sram_lib]
set found [regexp -all -inline {max_capacitance\s*:\s*([0-9.eE+-]+)} [read $channel]]
close $channel
set limits [lsort -unique -real [lmap {match value} $found {set value}]]
if {[llength $limits] != 1} { error "eco_outputs: $sram_lib gives the capacitance limits '$limits', not one" }
set limit [lindex $limits 0]

set scene [sta::find_scene slow]
set crowded {}
set pins [get_pins -hier *u_macro/dout*]
if {[llength $pins] != 512} { error "eco_outputs: [llength $pins] SRAM output pins found, not 512" }
foreach pin $pins {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set load [$net capacitance $scene max]
    if {$load > $bound * $limit * 1e-12} {
        puts [format "eco_outputs: %s drives %.2f fF against %.2f" [get_full_name $pin] [expr {$load * 1e15}] [expr {$limit * 1e3}]]
        lappend crowded $pin
    }
}

# The buffer stands just outside the halo, opposite the pin, and takes every
# load of the pin's net.
proc buffer_outputs {pins} {
    global macro_halo
    set block [ord::get_db_block]
    foreach pin $pins {
        set name [get_full_name $pin]
        set iterm [sta::sta_to_db_pin $pin]
        set macro [$iterm getInst]
        set box [$iterm getBBox]
        set edge [$macro getBBox]
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$box yMin] - [$edge yMin] < [$edge yMax] - [$box yMax]} {
            set y [expr {[microns [$edge yMin]] - $macro_halo - 4.0}]
        } else {
            set y [expr {[microns [$edge yMax]] + $macro_halo + 1.5}]
        }
        set loads [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
        regsub -all {[^A-Za-z0-9_]+} $name _ stem
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list $x $y] \
            -buffer_name output_buffer_$stem -net_name output_net_$stem
        puts "eco_outputs: $name gets a buffer at ($x, $y)"
    }
}

# The clock trunks keep the routes that the ECO's timing saw. Routed again
# here from new guides, they moved the clocks after the last timing: in run
# D13 shift-mode hold went from +0.036 ns after the shift ECO to -0.215 ns
# on this stage's database (flow extraction, both corners).
set report $db_dir/10_eco_outputs_drc.rpt
if {[eco_edit {buffer_outputs $crowded} $report 0] > 0} {
    route_clean $report
}
antenna_rounds $report
puts "eco_outputs: [llength $crowded] SRAM outputs buffered"
write_db $db_dir/10_eco_outputs.odb
