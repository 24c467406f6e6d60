set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set middle [expr {$width / 2}]

proc ports {args} {
    set names {}
    foreach pattern $args {
        foreach port [get_ports $pattern] {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# clock on the south edge at the centre line, on M7 so that it climbs straight into the central channel
place_pin -pin_name clk -layer M7 -location [list $middle 0] -force_to_die_boundary

# AXI on the north edge and write records on the south edge, each in a band centred on the die
set band [expr {$::env(AXI_PIN_BAND) / 2.0}]
set_io_pin_constraint -region top:[expr {$middle - $band}]-[expr {$middle + $band}] -pin_names [ports axi_*]
set band [expr {$::env(WR_PIN_BAND) / 2.0}]
set_io_pin_constraint -region bottom:[expr {$middle - $band}]-[expr {$middle + $band}] -pin_names [ports wr_* rst_n]

# register port, scan and test pins on the west edge, around the central channel
set central_bottom [lindex $slice_boxes $columns 3]
set central_top [lindex $slice_boxes 0 1]
set west_band [expr {($central_top - $central_bottom) / 2 + $::env(SLICE_CHANNEL)}]
set central [expr {($central_top + $central_bottom) / 2}]
set_io_pin_constraint -region left:[expr {$central - $west_band}]-[expr {$central + $west_band}] \
    -pin_names [ports reg_* scan_* test_mode bist_mode]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V)
