set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Every pin is on the south edge. The eviction pins take its last EVICTION_PIN_BAND um at the east end, so that their
# wires drop straight into the vertical channel east of the slice, where the top keeps the column's eviction
# buffers, instead of running along the central channel.
set quarter [expr {$width / 4}]
set eviction_band $::env(EVICTION_PIN_BAND)
set_io_pin_constraint -region bottom:0-[expr {$quarter}] \
    -pin_names [ports bist_*]
set_io_pin_constraint -region bottom:[expr {$quarter}]-[expr {3 * $quarter}] \
    -pin_names [ports rec_* clk rst_n]
set_io_pin_constraint -region bottom:[expr {3 * $quarter}]-[expr {$width - $eviction_band}] \
    -pin_names [ports scan_* ctl_*]
set_io_pin_constraint -region bottom:[expr {$width - $eviction_band}]-$width \
    -pin_names [ports ev_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
