source flow/settings.tcl
source flow/common.tcl

read_libraries
read_db $db_dir/2_pdn.odb
read_sdc $func_sdc

# SCAN FLOPS

# Every flop becomes its scan twin here, with the scan pins tied off.
# Stitching follows placement so that each hop stays short.
scan_replace
global_connect

# SCAN ENABLE

set scan_enable [[[ord::get_db_block] findBTerm scan_en] getNet]
set enabled 0
foreach inst [[ord::get_db_block] getInsts] {
    set pin [$inst findITerm SCE]
    if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
    $pin connect $scan_enable
    incr enabled
}
puts "scan: $enabled scan enables joined to scan_en"

write_db $db_dir/3_scan.odb
