# Bad input for the floorplan check with a used spare list: a second spare
# of the first listed spare's group, left off the list, takes an input from
# the listed spare's output instead of its tie net.
foreach name {PLACED_DB SPARES_USED SPARES_BAD_DB} {
    if {![info exists ::env($name)]} {
        puts "spares_untie_unlisted: set $name"
        exit 1
    }
}
set channel [open $::env(SPARES_USED) r]
set listed [split [string trim [read $channel]] \n]
close $channel
set db [odb::dbDatabase_create]
odb::read_db $db $::env(PLACED_DB)
set block [[$db getChip] getBlock]

set used [$block findInst [string trim [lindex $listed 0]]]
if {$used eq "NULL" || ![regexp {^spare_(g[0-9]+)_} [$used getName] -> group]} {
    puts "spares_untie_unlisted: the first name of $::env(SPARES_USED) is no spare of $::env(PLACED_DB)"
    exit 1
}
set target ""
foreach iterm [$used getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set target [$iterm getNet] }
}
if {$target eq ""} {
    puts "spares_untie_unlisted: [$used getName] drives no net"
    exit 1
}

# First unlisted cell of the group with an input on the tie's low net
set tie_net [$block findNet spare_${group}_lo]
set members {}
foreach inst [$block getInsts] {
    if {[string match spare_${group}_* [$inst getName]]} { lappend members [$inst getName] }
}
set victim ""
foreach name [lsort $members] {
    if {$name in $listed} continue
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq $tie_net} {
            set victim $iterm
            break
        }
    }
    if {$victim ne ""} break
}
if {$victim eq ""} {
    puts "spares_untie_unlisted: no unlisted spare of $group is tied low"
    exit 1
}

set inst [$victim getInst]
$inst setDoNotTouch 0
$tie_net setDoNotTouch 0
$target setDoNotTouch 0
$victim disconnect
$victim connect $target
odb::write_db $db $::env(SPARES_BAD_DB)
puts "spares_untie_unlisted: [$inst getName]/[[$victim getMTerm] getName] moved from [$tie_net getName] to [$target getName]"
