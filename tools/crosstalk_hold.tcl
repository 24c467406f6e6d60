# Hold slack of the ends near or below zero, read quiet and with switching neighbours, as the crosstalk check's
# sessions read it (crosstalk.tcl): under the sign-off aim with the fitted terms off, one reading without and one
# with the crosstalk term. The aim ends and the top's repair parts are set again before the proc returns, so that
# no repair pays for crosstalk twice and no saved database keeps the aim.
proc crosstalk_hold_readings {reach} {
    set_joint_inputs 0
    set_signoff_aim
    set readings [dict create]
    foreach {term label} {0 quiet 1 coupled} {
        set_signoff_parts -fitted_terms 0 -crosstalk_terms $term
        set ends [sta::find_timing_paths -path_delay min -group_path_count 100000000 -endpoint_path_count 1 \
            -slack_max $reach]
        foreach end $ends {
            set pin [get_full_name [$end pin]]
            dict set readings $pin $label [expr {[$end slack] * 1e12}]
            dict set readings $pin start [get_full_name [get_property $end startpoint]]
        }
    }
    set_signoff_aim -off
    set_signoff_parts -reset
    set_joint_inputs 1
    source $::env(REPAIR_PARTS_TCL)
    return $readings
}
