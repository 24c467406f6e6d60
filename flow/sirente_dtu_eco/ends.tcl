source flow/sirente_dtu_eco/common.tcl

# Setup and hold slack of every timing end at one corner, on a routed layout and its extracted SPEF, timed as the
# release's final reports are.
read_db $::env(ENDS_DB)
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
read_spef $::env(ENDS_SPEF)
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc slack {pin property} {
    set value [get_property $pin $property]
    expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "-"}
}

set ends [dict create]
set pins [dict create]
foreach vertex [sta::endpoints] {
    set pin [$vertex pin]
    dict set ends [get_full_name $pin] [list [slack $pin slack_max] [slack $pin slack_min]]
    dict set pins [get_full_name $pin] $pin
}
set out [open $::env(ENDS_FILE) w]
dict for {name slacks} $ends {
    puts $out [list $name {*}$slacks]
}
close $out
puts "ends: [dict size $ends] written to $::env(ENDS_FILE)"

# Against the ends of a reference layout, each end whose slack moved by more than the threshold is listed with the
# first cause found on its worst path: a new cell or rewired pin at the end, a clock leaf that took new sinks at
# either clock, a new cell or rerouted net along the data path, or a port budget, which follows the mean clock
# arrival.
if {![info exists ::env(ENDS_REFERENCE)]} {
    exit
}
set reference [read_record $::env(ENDS_REFERENCE)]
set start [read_record start_cells.txt]
set rerouted [dict create]
foreach name [read_list nets_rerouted.txt] {
    dict set rerouted $name 1
}
set leaves [dict create]
foreach name [read_list place_clock_nets.txt] {
    dict set leaves $name 1
}
set rewired [dict create]
foreach entry [read_list netlist_rewired.txt] {
    dict set rewired [lindex $entry 0] 1
}
foreach name [read_list place_rewired.txt] {
    dict set rewired $name 1
}

proc db_pin {pin} {
    if {[catch {sta::sta_to_db_pin $pin} term]} {
        return NULL
    }
    return $term
}

proc cause {pin check} {
    global start rerouted leaves rewired
    set term [db_pin $pin]
    if {$term eq "NULL"} {
        return "port budget at the mean clock arrival"
    }
    set inst [$term getInst]
    set name [$inst getName]
    if {![dict exists $start $name]} {
        return "new cell"
    }
    if {[dict exists $rewired $name/[[$term getMTerm] getName]]} {
        return "pin rewired by the ECO"
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL" && [dict exists $leaves [[$clock getNet] getName]]} {
        return "capture clock leaf [[$clock getNet] getName] took new sinks"
    }
    set paths [find_timing_paths -to $pin -path_delay [expr {$check eq "setup" ? "max" : "min"}]]
    if {![llength $paths]} {
        return "no path found"
    }
    set causes {}
    foreach step [[[lindex $paths 0] path] pins] {
        set term [db_pin $step]
        if {$term eq "NULL"} {
            lappend causes "path from a port, whose budget follows the mean clock arrival"
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [dict exists $leaves [$net getName]]} {
            return "launch clock leaf [$net getName] took new sinks"
        }
        if {![dict exists $start [[$term getInst] getName]]} {
            return "path through new cell [[$term getInst] getName]"
        }
        if {$net ne "NULL" && [dict exists $rerouted [$net getName]]} {
            lappend causes "path over rerouted net [$net getName]"
        }
    }
    if {[llength $causes]} {
        return [lindex $causes 0]
    }
    return "not traced, neither cell nor wire of the path changed"
}

set out [open $::env(ENDS_MOVED) w]
set count 0
dict for {name slacks} $ends {
    if {![dict exists $reference $name]} {
        continue
    }
    foreach check {setup hold} now $slacks was [dict get $reference $name] {
        if {$now eq "-" || $was eq "-" || abs($now - $was) <= $::env(ECO_SLACK_SHIFT)} {
            continue
        }
        puts $out [list $name $check $was $now [format %+.2f [expr {$now - $was}]] [cause [dict get $pins $name] $check]]
        incr count
    }
}
close $out
puts "ends: $count checks moved by more than $::env(ECO_SLACK_SHIFT) ps"
