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

# The eviction pins stand on the east edge, in its EVICTION_PIN_BAND um next to the port edge, on the horizontal pin
# layer. Their wires then leave sideways straight into the vertical channel east of the slice, where the top keeps
# the column's eviction buffers, and none of them turns along the central channel. Every other pin is on the south
# edge.
set quarter [expr {$width / 4}]
set_io_pin_constraint -region bottom:0-[expr {$quarter}] \
    -pin_names [ports bist_*]
set_io_pin_constraint -region bottom:[expr {$quarter}]-[expr {3 * $quarter}] \
    -pin_names [ports rec_* clk rst_n]
set_io_pin_constraint -region bottom:[expr {3 * $quarter}]-$width \
    -pin_names [ports scan_* ctl_*]
set_io_pin_constraint -region right:0-$::env(EVICTION_PIN_BAND) \
    -pin_names [ports ev_*]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
