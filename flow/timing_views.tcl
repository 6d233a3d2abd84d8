source flow/settings.tcl

set corner $::env(VIEW_CORNER)
set rc_corner [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]
set views_dir $db_dir/views
set stem $views_dir/acq_$corner
file mkdir $views_dir

# LIBRARIES

# Only this corner's cell library is loaded. With several corners in the
# session, the fast model took the slow corner's clock-to-output and hid hold
# misses at the chip level. The SRAM has a typical view only.
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $sram_lib
read_db $db_dir/11_final.odb

# CONSTRAINTS

# The functional constraints without their driving cells, which
# write_timing_model would add to every arc through the clock ports.
set ::clock_tree_built 1
read_sdc $db_dir/views_func.sdc

# PARASITICS

# Read after the constraints, because a load set later is timed wrongly
# until the SPEF is read again.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rc_corner.calibre
write_spef $stem.spef
read_spef $stem.spef

# TIMING MODEL

write_timing_model -library_name acq_$corner -cell_name acq $stem.lib

# write_timing_model gives the supply ports as data inputs. They are
# rewritten as pg_pins at the corner's voltage so that a chip-level timer
# does not take VDD and VSS for unconstrained inputs.
set channel [open $stem.lib]
set model [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $model -> voltage]} {
    error "no nom_voltage in $stem.lib"
}
set voltage_maps {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [[$bterm getNet] getSigType]
    if {$type ni {POWER GROUND}} continue
    set name [$bterm getName]
    set level [expr {$type eq "POWER" ? $voltage : 0.0}]
    set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
    append voltage_maps "  voltage_map ($name, $level);\n"
    set pg_pin "pg_pin(\"$name\") \{\n      voltage_name : $name;\n      pg_type : $pg_type;\n    \}"
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $model $pg_pin model] != 1} {
        error "no plain pin $name in $stem.lib"
    }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $model "\\1$voltage_maps" model
set channel [open $stem.lib w]
puts -nonewline $channel $model
close $channel
