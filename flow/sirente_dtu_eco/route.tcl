source flow/sirente_dtu_eco/common.tcl

read_db $results/netlist.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# The edit was made in the netlist step's session, so each moved pin is taken off its net and put back here, which
# lets the incremental global route see it. The nets of moved pins lose their wires and are routed again.
global_route -start_incremental
foreach line [read_list netlist_rewired.txt] {
    lassign $line path from to
    if {$to eq "-"} {
        continue
    }
    set split [string last / $path]
    set pin [[$block findInst [string range $path 0 $split-1]] findITerm [string range $path $split+1 end]]
    set net [$pin getNet]
    set inst [$pin getInst]
    set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $inst setDoNotTouch [lindex $kept 0]
    $net setDoNotTouch [lindex $kept 1]
}
set nets {}
foreach name [read_list netlist_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the edit is not in the netlist"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    lappend nets $net
}
global_route -end_incremental
puts "route: [llength $nets] nets with moved pins routed again"

detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

check_cells [read_cells start_cells.txt]
set rerouted [compare_wiring [read_wiring start_wires.txt] route]
puts "route: [llength $rerouted] nets rerouted"

write_db $results/route.odb
