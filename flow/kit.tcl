set sram sky130_sram_2kbyte_1rw1r_32x512_8
set source $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
set folder [lindex $argv 0]
file mkdir $folder

proc slurp {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.new w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.new $path
}

# LIBERTY WITH A REACHABLE ADDRESS PIN LIMIT

# The typical view bounds addr0, addr1 and wmask0 at 0.04 ns, which no cell
# meets at ss, so repair_design stops. The copy bounds them at 0.5 ns, which
# repair meets with strong drivers. The view gives no default limit that
# OpenSTA applies to a macro input, so the bound must be on the pins.
set text [slurp $source/lib/${sram}_TT_1p8V_25C.lib]
set replaced [regsub -all {(\n\s*max_transition\s*:\s*)0\.04(\s*;)} $text {\10.5\2} text]
if {$replaced != 3} {
    error "expected 3 max_transition 0.04 entries in the SRAM Liberty, found $replaced"
}
spill $folder/$sram.lib $text

# LEF WITH GATE AREAS ON THE INPUTS

# The LEF states no antenna values, so nets into the macro would pass
# check_antennas while breaking the rule in the GDS.
set text [slurp $source/lef/$sram.lef]
set added [regsub -all {(\n\s*DIRECTION INPUT ;)} $text "\\1\n      ANTENNAGATEAREA 0.06 ;" text]
if {$added != 59} {
    error "expected 59 input pins in the SRAM LEF, found $added"
}
spill $folder/$sram.lef $text

puts "kit: $folder/$sram.lib ($replaced limits at 0.5 ns), $folder/$sram.lef ($added input pins)"
