source flow/sirente_dtu/load.tcl
set results $::env(RESULTS_DIR)

read_db $results/floorplan.odb
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The central channel carries the through-wires, so the placer keeps its cells there at a low density.
# The blockage is taken off again before legalization, which would count the channel's end cells under it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(SLICE_NAME)} {
        lappend slice_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set slice_rows [lsort -integer -unique $slice_rows]
set central_bottom [expr {[lindex $slice_rows 1] / double($dbu) + $::env(SLICE_HALO)}]
set central_top [expr {[lindex $slice_rows 2] / double($dbu) - $::env(SLICE_HALO)}]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set central [create_blockage -region [list 0 $central_bottom $die_width $central_top] -max_density $::env(CENTRAL_DENSITY)]
global_placement -density $::env(PLACE_DENSITY) -timing_driven
odb::dbBlockage_destroy $central

# chains by location, then buffers on every port, the scan ports among them
source $::env(POST_GLOBAL_PLACE_TCL)
buffer_ports

# repair on the placed netlist
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement

source flow/sirente_dtu/checks.tcl

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $results/place.v
