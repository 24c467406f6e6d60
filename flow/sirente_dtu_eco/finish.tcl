source flow/sirente_dtu_eco/common.tcl

read_db $results/repair.odb
set block [ord::get_db_block]
set start [read_record start_cells.txt]

filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement

# Every start cell keeps its master and place. Only fill may be gone.
set moved {}
set removed {}
dict for {name record} $start {
    lassign $record master x y orient status
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {[lsearch -exact $::env(FILL_CELLS) $master] < 0} {
            error "start cell $name ($master) was removed"
        }
        lappend removed $name
    } elseif {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne [list $x $y] ||
            [$inst getOrient] ne $orient || [$inst getPlacementStatus] ne $status} {
        lappend moved $name
    }
}
write_list fill_removed.txt [lsort $removed]
write_list moved.txt $moved
if {[llength $moved]} {
    error "[llength $moved] start cells moved or changed, see $results/moved.txt"
}

# A new cell named like a net cannot be read back from the written netlist.
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && [$block findNet [$inst getName]] ne "NULL"} {
        error "new cell [$inst getName] has the name of a net"
    }
}

# cells added, by kind
set repaired [dict create]
foreach corner {slow fast} {
    foreach entry [read_list repair_${corner}_cells.txt] {
        dict set repaired [lindex $entry 0] $corner
    }
}
set out [open $results/cells_added.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[is_fill $inst]} {
        set kind fill
    } elseif {[dict exists $repaired $name]} {
        set kind [expr {[dict get $repaired $name] eq "fast" ? "hold" : "setup"}]
    } elseif {[string match ICG* $master] || [[[$inst getFirstOutput] getNet] getSigType] eq "CLOCK"} {
        set kind clock
    } else {
        set kind logic
    }
    puts $out [list $name $master $kind]
}
close $out

# nets whose wiring differs from the start
set wires [read_record start_wires.txt]
set rerouted {}
foreach net [$block getNets] {
    set name [$net getName]
    if {![$net isSpecial] && (![dict exists $wires $name] || [dict get $wires $name] ne [wire_signature $net])} {
        lappend rerouted $name
    }
}
write_list nets_rerouted.txt $rerouted
puts "finish: [llength $removed] fillers removed, [llength $rerouted] nets rerouted, no start cell moved"

set antennas [check_antennas -report_file $results/final_antenna.rpt]
drt::check_drc -output_file $results/final_drc.rpt
puts "final: $antennas antenna violations, router markers in $results/final_drc.rpt"

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/final.v
