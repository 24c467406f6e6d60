source flow/sirente_dtu/load.tcl
source flow/sirente_dtu/extract.tcl
set handoff $::env(HANDOFF_DIR)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)

read_db $::env(TOP_DB)
set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# The route step extracts the slow and fast corners only. The typical corner is extracted here with the same rules.
if {[info exists ::env(VIEW_SPEF)]} {
    read_spef $::env(VIEW_SPEF)
} else {
    extract_spef $handoff/${design}_$corner.spef
}

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design.lef
}
