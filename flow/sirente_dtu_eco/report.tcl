source flow/sirente_dtu_eco/common.tcl

set start [read_record start_cells.txt]
set out [open $results/eco_report.txt w]
puts $out "ECO of the routed top, from $::env(ECO_START)/final.odb with [file tail $::env(ECO_PATCH)]\n"

# cells
set kinds [dict create logic 0 clock 0 setup 0 hold 0 fill 0]
foreach entry [read_list cells_added.txt] {
    dict incr kinds [lindex $entry 2]
}
set removed [read_list fill_removed.txt]
set moved [read_list moved.txt]
puts $out "Cells"
puts $out [format "  %-32s %8s" kind count]
foreach {kind label} {logic "added, logic" clock "added, clock gate and buffers" setup "added, slew and setup repair"
        hold "added, hold repair" fill "added, fill"} {
    puts $out [format "  %-32s %8d" $label [dict get $kinds $kind]]
}
puts $out [format "  %-32s %8d" "removed, fill only" [llength $removed]]
puts $out [format "  %-32s %8d" "moved" [llength $moved]]
puts $out [format "  %-32s %8d" "start pins rewired" \
    [expr {[llength [read_list netlist_rewired.txt]] + [llength [read_list place_rewired.txt]]}]]
puts $out [format "  %-32s %8d" "nets rerouted" [llength [read_list nets_rerouted.txt]]]
puts $out [format "  %-32s %8d" "clock leaves loaded" [llength [read_list place_clock_nets.txt]]]

# worst slack by corner, release against ECO
proc worst {file} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp {worst slack max ([-0-9.]+)} $text -> setup] || ![regexp {worst slack min ([-0-9.]+)} $text -> hold]} {
        error "$file: no worst slack"
    }
    list $setup $hold
}
puts $out "\nWorst slack (ps)"
puts $out [format "  %-8s %-6s %10s %10s" corner check release ECO]
foreach corner $::env(LAYOUT_CORNERS) {
    set was [worst $::env(ECO_START)/final_wns_$corner.txt]
    set now [worst $results/final_wns_$corner.txt]
    foreach check {setup hold} index {0 1} {
        puts $out [format "  %-8s %-6s %10.2f %10.2f" $corner $check [lindex $was $index] [lindex $now $index]]
    }
}

# ends that moved
foreach corner $::env(LAYOUT_CORNERS) {
    set lines [read_list moved_$corner.txt]
    puts $out "\nEnds whose slack moved by more than $::env(ECO_SLACK_SHIFT) ps at $corner: [llength $lines]"
    set causes [dict create]
    foreach line $lines {
        regsub {(leaf|cell|net) .*$} [lindex $line 5] {\1} kind
        dict incr causes $kind
    }
    dict for {kind count} $causes {
        puts $out [format "  %6d  %s" $count $kind]
    }
    puts $out [format "  %-60s %-6s %9s %9s %8s  %s" end check release ECO change cause]
    foreach line [lsort -real -index 4 $lines] {
        lassign $line name check was now change cause
        puts $out [format "  %-60s %-6s %9s %9s %8s  %s" $name $check $was $now $change $cause]
    }
}
close $out
puts "report: $results/eco_report.txt"
