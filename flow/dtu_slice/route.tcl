source flow/dtu_slice/load.tcl
source flow/common/extract.tcl
set results $::env(RESULTS_DIR)

read_db $results/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_dont_use $::env(DONT_USE_CELLS)

# global route, which stops on any overflow
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -guide_file $results/route.guide -congestion_report_file $results/route_congestion.rpt -verbose

source flow/common/groute_repair.tcl
report_worst_slack -max > $results/groute_wns.txt
report_worst_slack -min >> $results/groute_wns.txt

source flow/common/droute.tcl

# timing on the extracted wires at both corners
extract_spef $results/final.spef
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 > $results/final_setup_$corner.txt
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 > $results/final_hold_$corner.txt
}
report_worst_slack -max > $results/final_wns.txt
report_worst_slack -min >> $results/final_wns.txt
report_tns >> $results/final_wns.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical.txt
report_design_area > $results/final_area.txt
source scripts/clock_report.tcl
clock_report $results/final_clock.txt
