# Filler and decap go in before detailed routing, so that the router sees their rails and no wire needs to move
# for them afterwards. Every row is filled and the taps stay.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# A time limit leaves violations in place of a route that does not close, for trials on a crowded layout.
set route_options [list -output_drc $results/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1]
if {[info exists ::env(DETAIL_ROUTE_TIME_LIMIT)] && $::env(DETAIL_ROUTE_TIME_LIMIT) ne ""} {
    lappend route_options -droute_time_limit $::env(DETAIL_ROUTE_TIME_LIMIT)
}
detailed_route {*}$route_options
write_db $results/route.odb

# antennas, which the kit's rules leave empty
set antennas [check_antennas -report_file $results/route_antenna.rpt]
if {$antennas > 0} {
    repair_antennas
    detailed_route {*}$route_options
    set antennas [check_antennas -report_file $results/route_antenna.rpt]
}
global_connect
check_placement

drt::check_drc -output_file $results/final_drc.rpt
puts "final: $antennas antenna violations, router markers in $results/final_drc.rpt"

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/final.v
