source flow/dtu_slice/load.tcl
source flow/common/extract.tcl
set results $::env(RESULTS_DIR)
set views $results/views
set corner $::env(VIEW_CORNER)

read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $views/$::env(DESIGN_NAME)_view.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
extract_spef $views/$::env(DESIGN_NAME)_$corner.spef

# the clock pin slew is judged in the typical session
source scripts/clock_report.tcl
clock_report $views/clock_$corner.txt

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
    $views/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
