repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)

# A level that names hold cells pads only the ends under its margin, and may use these cells for it. The kit's
# delay cells are barred elsewhere for their weak drive, but give up to three times a buffer's delay for a third of
# its leakage.
if {[info exists ::env(HOLD_BUFFER_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set hold_margin $::env(HOLD_SLACK_MARGIN)
    source $::env(HOLD_REPAIR_TCL)
    set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
} else {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}
detailed_placement
