source flow/sirente_dtu/load.tcl
source flow/sirente_dtu/extract.tcl
source $::env(CROSSTALK_HOLD_TCL)
set results $::env(RESULTS_DIR)

read_db $results/$::env(XT_HOLD_FROM).odb
set ::clock_tree_built 1
source $::env(SET_RC_TCL)
read_constraints $::env(XT_HOLD_SDC)
source $::env(REPAIR_PARTS_TCL)
set_propagated_clock [all_clocks]
extract_spef $results/$::env(XT_HOLD_OUT).spef

# quiet and coupled hold of each end under this mode's constraints, for the ECO pass that follows
set readings [crosstalk_hold_readings $::env(XT_HOLD_REACH)]
set out [open $results/$::env(XT_HOLD_OUT).tsv w]
set count 0
dict for {pin reading} $readings {
    if {[dict exists $reading quiet] && [dict exists $reading coupled]} {
        puts $out [join [list $pin [dict get $reading quiet] [dict get $reading coupled]] \t]
        incr count
    }
}
puts $out "end $count ends"
close $out
