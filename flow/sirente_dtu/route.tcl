set results $::env(RESULTS_DIR)

# Detailed routing starts only on a global route without overflow, unless congestion is allowed for a trial.
set in [open $results/groute_overflow.txt]
set text [read $in]
close $in
if {![regexp {^overflow ([0-9]+) in ([0-9]+) gcells} $text -> overflow gcells]} {
    error "$results/groute_overflow.txt: no overflow figure"
}
if {$overflow > 0} {
    if {$::env(ALLOW_ROUTE_CONGESTION) ne "1"} {
        error "global route overflows by $overflow in $gcells gcells, see $results/groute_congestion.rpt"
    }
    puts "global route overflows by $overflow in $gcells gcells, routed on as allowed"
}

source flow/sirente_dtu/load.tcl
read_db $results/groute.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

source flow/common/droute.tcl
