source flow/settings.tcl
source flow/common.tcl

# The kit's calibre-derived rules, maximum RC for the slow corner and
# minimum for the fast one, as sign-off extracts them. This runs in a session
# of its own and saves no database, because extraction drops the router's
# patches from the wires, and the router then stops on the wires that are
# left (DRT-1010).
open_stage $::env(EXTRACT_DB)
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach corner {slow fast} rc {max min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $::env(EXTRACT_STEM)_$corner.spef
}
