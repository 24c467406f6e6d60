source flow/sirente_dtu/load.tcl

# the top's tree, with the slices' registers counted 100 ps later than their clock report gives
read_db build/sirente_dtu/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
estimate_parasitics -placement
source flow/sirente_dtu/slice_latency.tcl
set late {}
dict for {corner latency} $slice_latency {
    dict set late $corner [expr {$latency + 100}]
}

source scripts/clock_report.tcl
clock_report $::env(RESULTS_DIR)/clock_boundary_bad.txt {test_mode scan_en bist_mode} clk $late
