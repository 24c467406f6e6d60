# wire estimates of the placed top, for flat timing and power until it is routed and extracted
read_db $::env(TOP_DB)
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_liberty $::env(SLICE_VIEW)
source $::env(SET_RC_TCL)
estimate_parasitics -placement -spef_file $::env(TOP_SPEF)

# Once clocks are defined the estimate leaves out their nets, which have no tree yet. Timing takes that copy, so
# the top's clock network stays ideal.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement -spef_file $::env(TOP_SPEF_IDEAL_CLOCKS)
