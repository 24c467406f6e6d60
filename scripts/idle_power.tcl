set_thread_count $::env(NUM_CORES)

# both levels linked flat, for power only
foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

set slices [get_cells -filter "ref_name == $::env(SLICE_NAME)" *]
if {[llength $slices] == 0} {
    error "no $::env(SLICE_NAME) in $::env(TOP_NETLIST)"
}
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}
read_sdc $::env(POWER_SDC)

# the simulator's file gives ports and macro pins, the second one every cell output
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_CELL_SAIF)
report_activity_annotation
report_power -format json > $::env(POWER_REPORT).json
report_power > $::env(POWER_REPORT).txt
