# Hold repair to the margin in hold_margin. Without -hold_missed_only the layout tool also pads ends that already
# meet that margin, by up to about 10 ps more, which put in most of the top's hold buffers.
repair_timing -hold -hold_margin $hold_margin -hold_missed_only
