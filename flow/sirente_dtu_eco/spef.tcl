source flow/sirente_dtu/spef.tcl

# each spare flop in use against its chain neighbours, on this corner's extracted wires
set block [ord::get_db_block]
set chain_members [dict create]
set in [open $results/scan_chains.txt]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name
    dict lappend chain_members $chain $name
}
close $in

set spares [open $results/netlist_spares.txt]
set lines [list "flop\tcorner\tinsertion (ps)\tneighbour\tinsertion (ps)\tskew (ps)"]
while {[gets $spares line] >= 0} {
    lassign $line name master
    if {![string match SDF* $master]} {
        continue
    }
    set neighbours {}
    dict for {chain members} $chain_members {
        set index [lsearch -exact $members $name]
        if {$index >= 0} {
            set neighbours [lrange $members [expr {max(0, $index - 1)}] [expr {$index + 1}]]
        }
    }
    if {![llength $neighbours]} {
        error "spare flop $name is on no chain"
    }
    set own [clock_pin_arrival [sta::db_to_sta_pin [[$block findInst $name] findITerm CLK]] $corner]
    if {$own eq ""} {
        error "no clock reaches $name at $corner"
    }
    foreach neighbour $neighbours {
        if {$neighbour eq $name} {
            continue
        }
        set pin [sta::db_to_sta_pin [[$block findInst $neighbour] findITerm CLK]]
        set other [clock_pin_arrival $pin $corner]
        if {$other eq ""} {
            error "no clock reaches $neighbour at $corner"
        }
        lappend lines [format "%s\t%s\t%.1f\t%s\t%.1f\t%+.1f" $name $corner $own $neighbour $other [expr {$own - $other}]]
    }
}
close $spares
set out [open $results/final_spare_clock_$corner.txt w]
puts $out [join $lines \n]
close $out
puts [join $lines \n]
