source flow/sirente_dtu/load.tcl
source flow/sirente_dtu/extract.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)

read_db $results/route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_spef $results/glitch_$corner.spef
if {$corner eq "slow"} {
    write_def $results/route.def
}
