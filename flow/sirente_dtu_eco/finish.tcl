source flow/sirente_dtu_eco/common.tcl

read_db $results/route.odb
set block [ord::get_db_block]

check_placement
check_cells [read_cells start_cells.txt]
set rerouted [compare_wiring [read_wiring start_wires.txt] final]

set antennas [check_antennas -report_file $results/final_antenna.rpt]
drt::check_drc -output_file $results/final_drc.rpt
puts "final: $antennas antenna violations, router markers in $results/final_drc.rpt"

# Chains are traced from each scan input through the scan path's buffers and inverters, hold cells included.
set passing {^(BUF|INV|HB)}
proc next_flop {net depth} {
    global passing
    foreach pin [$net getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
            return [$pin getInst]
        }
    }
    if {$depth > 32} {
        return NULL
    }
    foreach pin [$net getITerms] {
        set master [[[$pin getInst] getMaster] getName]
        if {![$pin isInputSignal] || ![regexp $passing $master]} {
            continue
        }
        set output [[$pin getInst] getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
            set flop [next_flop [$output getNet] [expr {$depth + 1}]]
            if {$flop ne "NULL"} {
                return $flop
            }
        }
    }
    return NULL
}

set chains [dict create]
set clocks [dict create]
set in [open $::env(ECO_START)/scan_chains.txt]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain $name
    dict set clocks $chain $clock
}
close $in
set spares [lmap line [read_list netlist_spares.txt] {lindex $line 0}]
set lines [list "chain\tposition\tinstance\tclock"]
set inserted {}
dict for {chain members} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set traced {}
    while {[set flop [next_flop $net 0]] ne "NULL"} {
        if {[llength $traced] > 100000} {
            error "chain $chain does not end"
        }
        lappend traced [$flop getName]
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            break
        }
    }
    set kept {}
    foreach name $traced {
        if {$name ni $spares} {
            lappend kept $name
        }
    }
    if {$kept ne $members} {
        error "chain $chain: [llength $traced] flops traced, which are not the start's [llength $members] with spares added"
    }
    set position 0
    foreach name $traced {
        incr position
        lappend lines [join [list $chain $position $name [dict get $clocks $chain]] \t]
        if {$name in $spares} {
            lappend inserted "$name in chain $chain at $position"
        }
    }
}
set out [open $results/scan_chains.txt w]
puts $out [join $lines \n]
close $out
puts "scan chains: [dict size $chains] chains traced, spare flops stitched: [expr {[llength $inserted] ? [join $inserted {, }] : {none}}]"

write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/final.v
