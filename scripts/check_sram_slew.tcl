# Usage: SLEW_DB=build/acq/11_final.odb SLEW_SPEF=build/signoff/acq/parasitics/ss_100C_1v60.spef
#        SLEW_CORNER=ss_100C_1v60 [SLEW_CASE=tests/cases/sram_slew_heavy_net.tcl]
#        openroad -no_init -exit scripts/check_sram_slew.tcl
source flow/settings.tcl
set_thread_count 4

set limit 0.5                      ;# ns, the flow's bound on the SRAM address and mask pins
set pins_per_macro 22              ;# addr0[8:0], addr1[8:0], wmask0[3:0]
set macros 8

foreach name {SLEW_DB SLEW_SPEF SLEW_CORNER} {
    if {![info exists ::env($name)]} {
        puts "FAIL: set $name"
        exit 1
    }
}
set corner $::env(SLEW_CORNER)
foreach path [list $::env(SLEW_DB) $::env(SLEW_SPEF) $sram_lib $func_sdc] {
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL: $path is missing or empty"
        exit 1
    }
}

# SESSION

# As at sign-off: one corner, the sign-off parasitics, the clocks of the
# built tree propagated.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $::env(SLEW_DB)
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
source $func_sdc
if {[info exists ::env(SLEW_CASE)]} {
    source $::env(SLEW_CASE)
}

# SLEWS

set failures 0
set count 0
set worst 0.0
set worst_pin ""
foreach cell [get_cells -filter "ref_name == $sram_master" *] {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set port [get_property $pin lib_pin_name]
        if {![regexp {^(addr0|addr1|wmask0)\[\d+\]$} $port]} continue
        incr count
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            puts [format "FAIL: %s slew %.3f ns at %s, above %.3f ns" [get_full_name $pin] $slew $corner $limit]
            incr failures
        }
    }
}
if {$count != $macros * $pins_per_macro} {
    puts "FAIL: found $count address and mask pins, expected [expr {$macros * $pins_per_macro}]"
    incr failures
}
puts [format "check_sram_slew: %s, %d pins, worst %.3f ns at %s, limit %.3f ns" $corner $count $worst $worst_pin $limit]
if {$failures} {
    puts "check_sram_slew: FAIL, $failures failures"
    exit 1
}
puts "check_sram_slew: PASS"
