# Hold repair to the margin in hold_margin. Without -hold_missed_only the layout tool also pads ends that already
# meet that margin, by up to about 10 ps more, which put in most of the top's hold buffers.
# setup_margin, where the caller sets it, is the setup slack that the padding must leave at the loaded corner
repair_timing -hold -hold_margin $hold_margin -hold_missed_only \
    -setup_margin [expr {[info exists setup_margin] ? $setup_margin : 0}]
