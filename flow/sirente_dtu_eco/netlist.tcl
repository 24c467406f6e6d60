source flow/sirente_dtu_eco/common.tcl

read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]

# start record: every cell with its master and place, every net with its wiring
set out [open $results/start_cells.txt w]
foreach inst [$block getInsts] {
    puts $out [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}
close $out
set out [open $results/start_wires.txt w]
foreach net [$block getNets] {
    puts $out [list [$net getName] {*}[wire_signature $net]]
}
close $out
set start [read_record start_cells.txt]

# An edit of the patch that finds no pin or net stops the step. Every net that an edit touches is kept, to be
# routed again.
set edited_nets [dict create]
set edited_pins {}
foreach command {connect_pin disconnect_pin} {
    rename $command ::patch_$command
    proc $command {net pin} [format {
        if {[::patch_%1$s $net $pin] != 1} {
            error "%1$s $net $pin: no such pin or net"
        }
        dict set ::edited_nets $net 1
        lappend ::edited_pins $pin
    } $command]
}
source $::env(ECO_PATCH)
foreach command {connect_pin disconnect_pin} {
    rename $command {}
    rename ::patch_$command $command
}

# A new net that bears the name of a new cell would make the written netlist unreadable.
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [$block findNet [$inst getName]] ne "NULL"} {
        error "net [$inst getName] bears the name of a new cell"
    }
}

# new cells, each with every input but the scan input wired
set added [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} {
        continue
    }
    set master [[$inst getMaster] getName]
    dict incr added $master
    if {[string match SDF* $master]} {
        incr flops
    }
    foreach pin [$inst getITerms] {
        set name [[$pin getMTerm] getName]
        if {[$pin isInputSignal] && [$pin getNet] eq "NULL" && $name ne "SI"} {
            error "[$inst getName]/$name is left open by the patch"
        }
    }
}

# start cells whose pins the patch moved
set rewired {}
foreach pin [lsort -unique $edited_pins] {
    set term [sta::sta_to_db_pin [get_pins $pin]]
    if {[dict exists $start [[$term getInst] getName]]} {
        set net [$term getNet]
        lappend rewired [list [[$term getInst] getName]/[[$term getMTerm] getName] \
            [expr {$net eq "NULL" ? "-" : [$net getName]}]]
    }
}
write_list netlist_rewired.txt $rewired
set nets {}
foreach name [dict keys $edited_nets] {
    if {[$block findNet $name] ne "NULL"} {
        lappend nets $name
    }
}
write_list netlist_nets.txt $nets

set cells 0
dict for {master count} $added {
    incr cells $count
    puts [format "netlist: %5d %s" $count $master]
}
puts "netlist: $cells cells added, $flops of them scan flops, [llength $rewired] start pins rewired"

write_db $results/netlist.odb
