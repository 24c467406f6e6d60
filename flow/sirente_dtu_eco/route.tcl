source flow/sirente_dtu_eco/common.tcl

read_db $results/place.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set start [read_record start_cells.txt]

# every net of a new cell, and every net that gained or lost a start pin
set nets [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || [is_fill $inst]} {
        continue
    }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach name [concat [read_list netlist_nets.txt] [read_list place_nets.txt]] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set nets $name $net
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
    }
}
puts "route: [dict size $nets] nets with changed pins"
route_again [dict values $nets] $results/route_drc.rpt

# nets whose wiring now differs from the start, the router's own rip-ups included
set wires [read_record start_wires.txt]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial]} {
        continue
    }
    if {![dict exists $wires $name] || [dict get $wires $name] ne [wire_signature $net]} {
        lappend rerouted $name
    }
}
write_list route_nets.txt $rerouted
puts "route: [llength $rerouted] nets rerouted"

write_db $results/route.odb
