# Bad input for the clock check: one leaf buffer of the free branch moved
# one stage down, behind a new buffer on its region net.
set db [odb::dbDatabase_create]
odb::read_db $db $::env(CLOCK_GOOD_DB)
set block [[$db getChip] getBlock]

set leaf NULL
foreach inst [$block getInsts] {
    if {[string match core_clock_leaf_buffer_* [$inst getName]]} {
        set leaf $inst
        break
    }
}
if {$leaf eq "NULL"} {
    puts "clock_extra_stage: no leaf buffer of the free branch in $::env(CLOCK_GOOD_DB)"
    exit 1
}

set input [$leaf findITerm A]
set region [$input getNet]
set extra [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__clkbuf_4] clock_extra_stage_buffer]
$extra setLocation {*}[$leaf getLocation]
$extra setPlacementStatus PLACED
set net [odb::dbNet_create $block clock_extra_stage]
$net setSigType CLOCK
$input disconnect
$input connect $net
[$extra findITerm A] connect $region
[$extra findITerm X] connect $net
foreach iterm [$extra getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name in {VPWR VPB}} { $iterm connect [$block findNet VDD] }
    if {$name in {VGND VNB}} { $iterm connect [$block findNet VSS] }
}
puts "clock_extra_stage: [$leaf getName] driven through clock_extra_stage_buffer from [$region getName]"
odb::write_db $db $::env(CLOCK_BAD_DB)
