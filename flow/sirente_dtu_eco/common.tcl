source flow/sirente_dtu/load.tcl
set results $::env(RESULTS_DIR)

# the start layout's cells and wires, as the netlist step recorded them
proc read_record {file} {
    set record [dict create]
    set in [open $::env(RESULTS_DIR)/$file]
    while {[gets $in line] >= 0} {
        dict set record [lindex $line 0] [lrange $line 1 end]
    }
    close $in
    return $record
}

proc is_fill {inst} {
    expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

# A wire is known by its count of entries, its length and its box, which any change of route alters.
proc wire_signature {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return none
    }
    set box [$wire getBBox]
    list [$wire length] [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc write_list {file items} {
    set out [open $::env(RESULTS_DIR)/$file w]
    foreach item $items {
        puts $out $item
    }
    close $out
}

proc read_list {file} {
    set in [open $::env(RESULTS_DIR)/$file]
    set items [split [string trimright [read $in] \n] \n]
    close $in
    return [lsearch -all -inline -not -exact $items {}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Fill comes out of the rows before cells are placed or added, and each filler is recorded with its name, master,
# orientation, place and status.
proc remove_fill {} {
    set fill {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_fill $inst]} {
            lappend fill [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
                {*}[$inst getLocation] [$inst getPlacementStatus]]
            odb::dbInst_destroy $inst
        }
    }
    return $fill
}

# Legalizes the named cells with every other cell locked, then makes each recorded filler that overlaps none of
# them again, with its own name, master and place. Returns the names of the fillers that stay removed.
proc legalize {names fill} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set movable [dict create]
    foreach name $names {
        dict set movable $name 1
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $movable [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # rows taken by the legalized cells
    set taken [dict create]
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed {}
    foreach filler $fill {
        lassign $filler name master orient x y status
        set master [$db findMaster $master]
        set right [expr {$x + [$master getWidth]}]
        set overlaps 0
        if {[dict exists $taken $y]} {
            foreach span [dict get $taken $y] {
                if {$x < [lindex $span 1] && [lindex $span 0] < $right} {
                    set overlaps 1
                    break
                }
            }
        }
        if {$overlaps} {
            lappend removed $name
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus $status
    }
    puts "legalize: [llength $names] cells placed, [llength $removed] of [llength $fill] fillers removed under them"
    return $removed
}

# Routes the given nets again: their global routes in one incremental session, then the detailed route with the
# release's layers. The router can stop on a pin without access (DRT-1231) on nets that were not touched. Those
# nets lose their wires too, and the router runs again.
proc route_again {nets drc_report} {
    set block [ord::get_db_block]
    global_route -start_incremental
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental

    # judged at global route, ahead of the router
    estimate_parasitics -global_routing
    report_worst_slack -max
    report_worst_slack -min

    for {set attempt 1} {1} {incr attempt} {
        set failed [catch {
            detailed_route -output_drc $drc_report -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
        } message]
        if {!$failed} {
            break
        }
        if {$attempt > 3 || ![string match *DRT-1231* $message]} {
            error $message
        }
        set stuck {}
        foreach word [regexp -all -inline {[^ ,:;'"]+} $message] {
            set net [$block findNet $word]
            if {$net eq "NULL" && [string first / $word] > 0} {
                set pin [$block findITerm $word]
                if {$pin ne "NULL"} {
                    set net [$pin getNet]
                }
            }
            if {$net ne "NULL" && ![$net isSpecial]} {
                lappend stuck $net
            }
        }
        if {![llength $stuck]} {
            error "no net named in: $message"
        }
        puts "route again: [llength $stuck] nets without pin access lose their wires"
        global_route -start_incremental
        foreach net $stuck {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        global_route -end_incremental
    }
}
