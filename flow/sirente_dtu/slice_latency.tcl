# The slice's own mean clock insertion at each corner, from the clock report of its view sessions. Slices read
# from the placed slice have no tree, and count as 0 ps.
set slice_latency {}
foreach corner $::env(CORNERS) {
    dict set slice_latency $corner 0.0
}
foreach report $::env(SLICE_CLOCK_REPORTS) {
    set in [open $report]
    set text [read $in]
    close $in
    if {![regexp {clk (\w+): \d+ registers, insertion ([0-9.]+) ps mean} $text -> corner latency]} {
        error "$report: no insertion delay"
    }
    if {[dict exists $slice_latency $corner]} {
        dict set slice_latency $corner $latency
    }
}
foreach corner $::env(CORNERS) {
    puts [format "slice insertion at %s: %.1f ps" $corner [dict get $slice_latency $corner]]
}
