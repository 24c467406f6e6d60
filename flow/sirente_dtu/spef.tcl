source flow/sirente_dtu/load.tcl
source flow/sirente_dtu/extract.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)

read_db $results/final.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
source flow/sirente_dtu/slice_latency.tcl
extract_spef $results/final_$corner.spef

# timing on the extracted wires, with the port budgets from the mean arrival of this corner
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 10 -digits 1 > $results/final_setup_$corner.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $results/final_hold_$corner.txt

# the worst paths through the planned repeaters
set repeaters [get_pins -quiet repeater_*/Y]
if {![llength $repeaters]} {
    error "no planned repeater in the layout"
}
report_checks -path_delay max -through $repeaters -group_path_count 5 -digits 1 > $results/final_repeater_paths_$corner.txt
report_wns > $results/final_wns_$corner.txt
report_tns >> $results/final_wns_$corner.txt
report_worst_slack -max >> $results/final_wns_$corner.txt
report_worst_slack -min >> $results/final_wns_$corner.txt
report_tns -min >> $results/final_wns_$corner.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $results/final_electrical_$corner.txt
report_design_area > $results/final_area.txt
source scripts/clock_report.tcl
clock_report $results/final_clock_$corner.txt {test_mode scan_en bist_mode} clk $slice_latency
clock_report $results/final_clock_reg_clk_$corner.txt {test_mode scan_en bist_mode} reg_clk
