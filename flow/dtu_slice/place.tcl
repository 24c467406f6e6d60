source flow/dtu_slice/load.tcl
set results $::env(RESULTS_DIR)

read_db $results/floorplan.odb
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
keep_base_vt

global_placement -density $::env(PLACE_DENSITY) -timing_driven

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
global_connect

source flow/dtu_slice/checks.tcl

# cells by threshold voltage, taps and macros aside
set vt_counts [dict create R 0 L 0 SL 0]
set buffers 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(\w+)$} $master -> vt]} {
        continue
    }
    dict incr vt_counts $vt
    if {[regexp {^(BUF|INV|HB|TIE)} $master]} {
        incr buffers
    }
}
set cells [tcl::mathop::+ {*}[dict values $vt_counts]]
set summary [open $results/place_cells.txt w]
puts $summary "cells $cells"
puts $summary "buffers, inverters and ties $buffers"
dict for {vt count} $vt_counts {
    puts $summary [format "%s %d %.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
close $summary

write_db $results/place.odb
write_def $results/place.def
write_verilog -remove_cells $::env(TAP_CELL_NAME) $results/place.v
