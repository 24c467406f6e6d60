source flow/sirente_dtu/load.tcl
set mode $::env(HANDOFF_MODE)

# Port budgets are taken at the mean clock arrival of the routed top, so the written constraints name the reference
# register of each clock and need no helper to be read.
read_db $::env(TOP_DB)
read_spef $::env(TOP_SPEF)
set ::clock_tree_built 1
read_constraints constraints/$::env(DESIGN_NAME)/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_DIR)/$::env(DESIGN_NAME)_$mode.sdc
