source flow/sirente_dtu_eco/common.tcl
source flow/common/extract.tcl

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set start [read_record start_cells.txt]

# Setup is repaired in a session with the slow corner alone and hold in one with the fast corner alone, as in the
# release, because with both corners loaded the fast corner takes the slow corner's clock latencies.
set corner $::env(CORNERS)
extract_spef $results/repair_$corner.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# The repair finds free sites only with the fill out. Start cells are held and locked, because the repair otherwise
# shifts neighbours by a few sites to make room.
set fill [remove_fill]
set before [dict create]
set held {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $start $name] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
    if {[dict exists $start $name] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {$corner eq "fast"} {
    unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
    source $::env(HOLD_REPAIR_TCL)
    set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
} else {
    # Slew and load of the new nets first. Start nets whose pins did not change are held, because the repair
    # otherwise buffered 150 of them, the scan enable tree among them.
    set changed_nets [dict create]
    foreach name [concat [read_list netlist_nets.txt] [read_list place_nets.txt]] {
        dict set changed_nets $name 1
    }
    foreach inst [$block getInsts] {
        if {![dict exists $start [$inst getName]]} {
            foreach pin [$inst getITerms] {
                if {[$pin getNet] ne "NULL"} {
                    dict set changed_nets [[$pin getNet] getName] 1
                }
            }
        }
    }
    set held_nets {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && ![dict exists $changed_nets [$net getName]] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held_nets $net
        }
    }
    repair_design
    foreach net $held_nets {
        $net setDoNotTouch 0
    }
    source $::env(ECO_REPAIR_TCL)
}
foreach inst $held {
    $inst setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
report_worst_slack -max
report_worst_slack -min

# new and resized cells, with every start cell in place
set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $name
        lappend added [list $name [[$inst getMaster] getName]]
    } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[dict exists $start $name]} {
            error "repair changed the start cell $name from [dict get $before $name] to\
                [[$inst getMaster] getName] [$inst getLocation]"
        }
        lappend changed $name
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL" && [dict exists $start $name]} {
        error "repair removed the start cell $name"
    }
}
write_list repair_${corner}_cells.txt $added
puts "repair at $corner: [llength $added] cells added, [expr {[llength $changed] - [llength $added]}] new cells resized or moved"

set removed [legalize $changed $fill]
write_list repair_${corner}_fill_removed.txt $removed
filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The repair takes the wires off the nets that it changes, also where it then adds no cell. Those nets and every
# net of a new or resized cell are routed again.
set nets [dict create]
foreach name $changed {
    foreach pin [[$block findInst $name] getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        dict set nets [$net getName] $net
    }
}
puts "repair at $corner: [dict size $nets] nets to route again"
if {[dict size $nets]} {
    route_again [dict values $nets] $results/repair_${corner}_drc.rpt
}

write_db $results/$::env(ECO_TO).odb
