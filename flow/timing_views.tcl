source flow/settings.tcl
# The views are written beside long flow runs, so they keep to four threads.
set_thread_count 4

set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set model [dict get [list func acq_$corner shift acq_shift_$corner] $mode]
set views_dir $db_dir/views
set spef $views_dir/acq_$corner.spef
set model_file $views_dir/$model.lib
file mkdir $views_dir

# LIBRARIES

# Only this corner's cell library is loaded. With several corners in the
# session, the fast model took the slow corner's clock-to-output and hid hold
# misses at the chip level. The SRAM has a typical view only.
#
# write_timing_model leaves set_timing_derate out, which made the input
# checks up to 0.63 ns optimistic at ss against flat timing (run D2). Each
# model is therefore written twice. The nominal session gives the delay arcs,
# which the chip's own derates scale as they scale flat paths. The derated
# session reads early and late copies of each library with the constraints'
# cell derates built in, as the minimum and maximum views, and gives the
# setup and hold checks, which no chip derate reaches. The wire derate stays
# out of the checks.
set ocv $::env(VIEW_OCV)
set derated_dir $db_dir/views_libs
set derated_file $derated_dir/${model}_derated.lib
file mkdir $derated_dir

proc derates {sdc} {
    global sram_master
    set channel [open $sdc]
    set text [read $channel]
    close $channel
    set found {}
    foreach {match side factor target} [regexp -all -inline -line \
            {^set_timing_derate -(early|late) ([0-9.]+) -cell_delay\s*(\[get_lib_cells \*/\S+\])?\s*$} $text] {
        set kind [expr {[string match *$sram_master* $target] ? "sram" : ($target eq "" ? "cells" : "")}]
        if {$kind eq ""} { error "views: unexpected cell derate on $target in $sdc" }
        dict set found $kind,$side $factor
    }
    foreach key {cells,early cells,late sram,early sram,late} {
        if {![dict exists $found $key]} { error "views: $sdc sets no $key cell derate" }
    }
    return $found
}

switch $ocv {
    nominal {
        read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
        read_liberty $sram_lib
    }
    derated {
        set derate [derates [dict get [list func $func_sdc shift $shift_sdc] $mode]]
        foreach {kind source} [list cells $cell_lib_dir/sky130_fd_sc_hd__$corner.lib sram $sram_lib] {
            foreach side {early late} {
                set copy $derated_dir/${kind}_${mode}_${corner}_$side.lib
                puts [exec python3 scripts/derate_liberty.py $source $copy --factor [dict get $derate $kind,$side] --suffix _$side]
                read_liberty [dict get {early -min late -max} $side] $copy
            }
        }
    }
    default { error "views: VIEW_OCV is $ocv, not nominal or derated" }
}
set final [expr {[info exists ::env(FINAL)] ? $::env(FINAL) : "11_final"}]
read_db $db_dir/$final.odb

# CONSTRAINTS

# The mode's constraints without their driving cells, which
# write_timing_model would add to every arc through the clock ports. In the
# derated session the libraries carry the derates instead.
set ::clock_tree_built 1
read_sdc $db_dir/views_$mode.sdc
if {$ocv eq "derated"} {
    foreach side {-early -late} {
        set_timing_derate $side 1.0 -cell_delay
        set_timing_derate $side 1.0 -net_delay
        set_timing_derate $side 1.0 -cell_delay [get_lib_cells */$sram_master]
    }
}

# Both reset pins are asynchronous and enter only their synchronisers, whose
# wire the block bounds at sign-off. The model gives them no arc, since
# write_timing_model turned that bound into a setup check against the clock
# period (30 ns optimistic on rst_ring_n in run D2).
set_false_path -from [get_ports {rst_core_n rst_ring_n}]

# PARASITICS

# The sign-off extraction, which the views folder holds as a copy, so that
# the models, the hand-off SPEF and the sign-off slacks agree. It is read
# after the constraints, because a load set later is timed wrongly until the
# SPEF is read again.
if {![file isfile $spef] || [file size $spef] == 0} {
    error "views: $spef is missing or empty, copy the sign-off run's SPEF of $corner there"
}
read_spef $spef

# TIMING MODEL

if {$ocv eq "derated"} {
    write_timing_model -library_name $model -cell_name acq $derated_file
    puts "views: $derated_file"
    exit
}
write_timing_model -library_name $model -cell_name acq $model_file

# SLACK

# Counted as at sign-off, with the recovery, removal and clock gating
# checks. These are enabled only after the model is written, so that they
# do not change its arcs.
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
puts [format "views: %s %s worst setup %.6f ns, worst hold %.6f ns" $mode $corner \
    [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

# write_timing_model gives the supply ports as data inputs. They are
# rewritten as pg_pins at the corner's voltage so that a chip-level timer
# does not take VDD and VSS for unconstrained inputs.
set channel [open $model_file]
set text [read $channel]
close $channel
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    error "no nom_voltage in $model_file"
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
    if {[regsub "pin\\(\"$name\"\\) \\{\[^\}\]*\\}" $text $pg_pin text] != 1} {
        error "no plain pin $name in $model_file"
    }
}
regsub {(nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set channel [open $model_file w]
puts -nonewline $channel $text
close $channel

# CHECKS FROM THE DERATED MODEL

puts [exec python3 scripts/merge_model_checks.py $model_file $derated_file]
