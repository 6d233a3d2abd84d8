source flow/settings.tcl
source flow/common.tcl

set db $::env(SCAN_DB)
if {![file exists $db]} {
    puts "FAIL: no database $db"
    exit 1
}
open_stage $db
estimate_parasitics -placement

set limit 1.5                  ;# ns, the design's max transition
set block [ord::get_db_block]
set failures 0

# TEST PORT LOADS

# The constraints hold these ports constant, so repair never looks at their
# nets. Every input pin behind each port, through any buffers on the way,
# is measured against the limit.
proc port_loads {port_name} {
    set nets [list [[[ord::get_db_block] findBTerm $port_name] getNet]]
    set loads {}
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set master [[$iterm getInst] getMaster]
            if {[regexp {__(clk)?buf_} [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            }
        }
    }
    return $loads
}

set enable_pins 0
foreach port [list scan_en test_mode {*}[lmap index {0 1 2 3 4 5 6 7} { string cat "scan_in\[$index\]" }]] {
    set loads [port_loads $port]
    if {[llength $loads] == 0} {
        puts "FAIL: $port drives nothing"
        incr failures
        continue
    }
    set worst 0.0
    set worst_pin ""
    foreach iterm $loads {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        if {$port eq "scan_en" && [[$iterm getMTerm] getName] eq "SCE"} { incr enable_pins }
        set slew [get_property [get_pins $name] slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin $name
        }
    }
    set verdict [expr {$worst <= $limit ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s: %-11s %5d load pins, worst slew %7.3f ns at %s" $verdict $port [llength $loads] $worst $worst_pin]
}

# Every scan enable pin in the design must hang on the scan_en tree.
set design_pins 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCE] ne "NULL"} { incr design_pins }
}
if {$enable_pins != $design_pins} {
    puts "FAIL: $enable_pins of $design_pins SCE pins are reached from scan_en"
    incr failures
}

if {$failures > 0} {
    puts "FAIL: scan enable check, $failures failures, limit $limit ns, $db"
    exit 1
}
puts "PASS: scan enable check, $design_pins SCE pins, limit $limit ns, $db"
