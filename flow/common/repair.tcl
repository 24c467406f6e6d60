# Setup repair starts from the base threshold voltage. Each lower one is let in only while ends still miss, because
# a repair pass resizes cells on paths that meet as well. The kit's dont-use list is set again after each unset,
# which frees its cells too.
keep_base_vt
repair_design
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
foreach vt [lrange $::env(VT_ORDER) 1 end] {
    if {[sta::worst_slack -max] >= $::env(SETUP_SLACK_MARGIN)} {
        break
    }
    unset_dont_use *_ASAP7_75t_$vt
    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT)
    puts "setup repair with $vt let in"
}
report_worst_slack -max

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
