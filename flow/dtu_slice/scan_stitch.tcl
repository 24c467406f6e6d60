set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$pin]
        $term connect $net
    }
    return $net
}

proc driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "[$net getName] has no driver"
}

# The scan outputs are tied low in the RTL, through buffers. The pin that reads the tie cell takes the chain instead.
proc connect_scan_out {name net} {
    set port [[ord::get_db_block] findBTerm $name]
    set reader $port
    set tied [$port getNet]
    while {![string match TIE* [[[[driver $tied] getInst] getMaster] getName]]} {
        set reader [[[driver $tied] getInst] findITerm A]
        set tied [$reader getNet]
    }
    $reader disconnect
    $reader connect $net
    if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [[driver $tied] getInst]
        odb::dbNet_destroy $tied
    }
}

proc center {inst axis} {
    set box [$inst getBBox]
    expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}
}

# flops that the reset defines, by a three-state run of the netlist
source flow/common/scan_defined.tcl

# Chains take vertical strips of equal flop count. Each runs up the west half of its strip and down the east half,
# row band by row band, so that both ends lie near the port edge.
proc walk {strip band} {
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach side {up down} part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] {
        set keyed {}
        foreach flop $part {
            lassign $flop inst x y
            set row [expr {$y / $band}]
            if {$side eq "down"} {
                set row [expr {-$row}]
            }
            lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}] $x $y]
        }
        foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
            lappend order [list [lindex $flop 0] [lindex $flop 3] [lindex $flop 4]]
        }
    }
    return $order
}

proc strips {flops chains band} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set walks {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
        lappend walks [walk $strip $band]
    }
    return $walks
}

# Each chain ends on a flop that the reset defines, the one that adds the least wire between the end of its walk and
# its scan output, and of those the nearest to that end.
proc chain_ends {walks candidates first} {
    set block [ord::get_db_block]
    set ends {}
    set chain $first
    foreach order $walks {
        lassign [lindex $order end] inst x y
        set box [[$block findBTerm scan_out\[$chain\]] getBBox]
        set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set direct [expr {abs($port_x - $x) + abs($port_y - $y)}]
        set best {}
        foreach flop $candidates {
            lassign $flop inst flop_x flop_y
            set reach [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            set detour [expr {$reach + abs($port_x - $flop_x) + abs($port_y - $flop_y) - $direct}]
            if {$best eq "" || $detour < [lindex $best 1] || ($detour == [lindex $best 1] && $reach < [lindex $best 2])} {
                set best [list $flop $detour $reach]
            }
        }
        if {$best eq ""} {
            error "no flop that the reset defines is left for chain $chain"
        }
        lappend ends [lindex $best 0]
        set candidates [lsearch -all -inline -not -exact $candidates [lindex $best 0]]
        incr chain
    }
    return $ends
}

# scan flops and their places
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops [list $inst [center $inst x] [center $inst y]]
    }
}
set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] {$port getName}] {scan_in\[*\]}]]
if {$chains == 0} {
    error "no scan inputs"
}
set band [expr {int(5.0 * $dbu)}]

# A scan output is a port and must be known after reset in functional mode. Each chain therefore ends on a flop that
# the reset defines, and the other flops are walked again without these.
set defined [defined_flops {rst_n 0 scan_en 0 scan_test_mode 0}]
set candidates {}
foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[dict exists $defined $name] && ![string match *sync_meta* $name]} {
        lappend candidates $flop
    }
}
puts "scan stitch: [llength $candidates] of [llength $flops] scan flops are defined by the reset"
set last [chain_ends [strips $flops $chains $band] $candidates 0]
foreach flop $last {
    set flops [lsearch -all -inline -not -exact $flops $flop]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $report "chain\tposition\tinstance"
set chain 0
foreach order [strips $flops $chains $band] end $last {
    set previous [port_net scan_in\[$chain\]]
    set position 0
    foreach flop [concat $order [list $end]] {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst QN]
        puts $report "$chain\t[incr position]\t[$inst getName]"
    }
    connect_scan_out scan_out\[$chain\] $previous
    set name [[lindex $end 0] getName]
    puts "scan stitch: chain $chain has $position flops and ends on $name, defined from reset cycle [dict get $defined $name]"
    incr chain
}
close $report
