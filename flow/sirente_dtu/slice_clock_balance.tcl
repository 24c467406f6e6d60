# The tree builder brings each slice's clock pin early by the slice's own insertion delay, but with the slice's tree
# on RVT it overshoots by 30 to 60 ps. An early slice pin gets one delay buffer a round in front of it, while its
# registers stay more than a fifth of the port limit ahead of the top's mean at every loaded corner.
set limit $::env(CLOCK_PORT_SKEW_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set top_registers {}
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend top_registers $pin
    }
}
set slice_pins [get_pins -of_objects [get_cells -filter "ref_name == $::env(SLICE_NAME)" *] -filter "name == clk"]

proc slice_offsets {} {
    set offsets {}
    foreach corner $::env(CORNERS) {
        set average [mean [lmap pin $::top_registers {clock_pin_arrival $pin $corner}]]
        foreach pin $::slice_pins {
            set at [expr {[clock_pin_arrival $pin $corner] + [dict get $::slice_latency $corner]}]
            dict lappend offsets [get_full_name $pin] [expr {$at - $average}]
        }
    }
    return $offsets
}

set added 0
for {set round 0} {$round < 4} {incr round} {
    set offsets [slice_offsets]
    set early {}
    dict for {name values} $offsets {
        if {[tcl::mathfunc::max {*}$values] < -$limit / 5.0} {
            lappend early $name
        }
        puts [format "slice clock %s: %s ps from the mean" $name [join [lmap value $values {format %+.1f $value}] " "]]
    }
    if {![llength $early]} {
        break
    }
    foreach name $early {
        set iterm [[$block findInst [file dirname $name]] findITerm [file tail $name]]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $::env(SLICE_CLOCK_DELAY_CELL) -load_pins [get_pins $name] -location [list $x $y] \
            -buffer_name slice_clock_delay -net_name slice_clock_delay_out
        incr added
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "slice clock: $added delay buffers ahead of the slice clock pins"
