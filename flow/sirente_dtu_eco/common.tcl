source flow/sirente_dtu/load.tcl
set results $::env(RESULTS_DIR)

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

# cells by name, with master, place, orientation and status
proc cell_record {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}

proc read_cells {file} {
    set cells [dict create]
    foreach line [read_list $file] {
        dict set cells [lindex $line 0] [lrange $line 1 end]
    }
    return $cells
}

proc write_cells {file cells} {
    write_list $file [lmap {name record} $cells {list $name {*}$record}]
}

# Every cell of the start keeps its master and place, and no cell comes or goes.
proc check_cells {start} {
    set now [cell_record]
    set faults {}
    dict for {name record} $start {
        if {![dict exists $now $name]} {
            lappend faults "$name ([lindex $record 0]) removed"
        } elseif {[dict get $now $name] ne $record} {
            lappend faults "$name changed from $record to [dict get $now $name]"
        }
    }
    dict for {name record} $now {
        if {![dict exists $start $name]} {
            lappend faults "$name ([lindex $record 0]) added"
        }
    }
    foreach fault [lrange $faults 0 19] {
        puts "cells: FAIL $fault"
    }
    if {[llength $faults]} {
        error "cells: [llength $faults] start cells added, removed, moved or resized"
    }
    puts "cells: [dict size $now] cells, each as at the start"
}

proc cut_layer {via} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
            return [$layer getName]
        }
    }
    error "via [$via getName] has no cut layer"
}

# Wiring of every net, special nets too, as a dict of net, layer and its sorted shapes. A via is counted on its cut
# layer by name and centre, a wire or patch on its layer by its rectangle.
proc wiring {} {
    set cuts [dict create]
    set record [dict create]
    set walker [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [[ord::get_db_block] getNets] {
        set layers [dict create]
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $walker begin $wire
            while {[$walker next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set name [$via getName]
                    if {![dict exists $cuts $name]} {
                        dict set cuts $name [cut_layer $via]
                    }
                    dict lappend layers [dict get $cuts $name] [list $name {*}[$shape getViaXY]]
                } else {
                    dict lappend layers [[$shape getTechLayer] getName] \
                        [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    set name [$via getName]
                    if {![dict exists $cuts $name]} {
                        dict set cuts $name [cut_layer $via]
                    }
                    dict lappend layers [dict get $cuts $name] [list $name {*}[$box getViaXY]]
                } else {
                    dict lappend layers [[$box getTechLayer] getName] \
                        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict for {layer shapes} $layers {
            dict set record [$net getName] $layer [lsort $shapes]
        }
    }
    return $record
}

proc write_wiring {file record} {
    set out [open $::env(RESULTS_DIR)/$file w]
    dict for {net layers} $record {
        dict for {layer shapes} $layers {
            puts $out [list $net $layer $shapes]
        }
    }
    close $out
}

proc read_wiring {file} {
    set record [dict create]
    set in [open $::env(RESULTS_DIR)/$file]
    while {[gets $in line] >= 0} {
        dict set record [lindex $line 0] [lindex $line 1] [lindex $line 2]
    }
    close $in
    return $record
}

# Nets whose wiring differs from the start, and each layer's count of them, written to PREFIX_nets.txt and
# PREFIX_layers.txt. A change on a held layer fails.
proc compare_wiring {start prefix} {
    set now [wiring]
    set rerouted [dict create]
    set changed [dict create]
    foreach net [lsort -unique [concat [dict keys $start] [dict keys $now]]] {
        set before [expr {[dict exists $start $net] ? [dict get $start $net] : {}}]
        set after [expr {[dict exists $now $net] ? [dict get $now $net] : {}}]
        foreach layer [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
            set old [expr {[dict exists $before $layer] ? [dict get $before $layer] : {}}]
            set new [expr {[dict exists $after $layer] ? [dict get $after $layer] : {}}]
            if {$old ne $new} {
                dict set rerouted $net 1
                dict lappend changed $layer $net
            }
        }
    }
    write_list ${prefix}_nets.txt [lsort [dict keys $rerouted]]

    set lines {}
    set held {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set name [$layer getName]
        if {[$layer getType] ni {ROUTING CUT}} {
            continue
        }
        set kind [expr {$name in $::env(ECO_HELD_LAYERS) ? "held" : "free"}]
        if {[dict exists $changed $name]} {
            set nets [dict get $changed $name]
            lappend lines [format "%s\t%s\tchanged\t%d nets\t%s" $name $kind [llength $nets] [lindex $nets 0]]
            if {$kind eq "held"} {
                lappend held $name
            }
        } else {
            lappend lines [format "%s\t%s\tunchanged\t0 nets\t-" $name $kind]
        }
    }
    write_list ${prefix}_layers.txt [concat [list "layer\tkind\tshapes\tnets\tsuch as"] $lines]
    puts [join $lines \n]
    puts "wiring: [dict size $rerouted] nets differ from the start"
    if {[llength $held]} {
        puts "wiring: FAIL held layers changed: $held"
        error "wiring: held layers $held changed"
    }
    return [dict keys $rerouted]
}
