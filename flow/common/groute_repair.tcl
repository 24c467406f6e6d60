# repair on global-route parasitics, with the changed nets routed again
estimate_parasitics -global_routing
global_route -start_incremental
source flow/common/repair.tcl
global_route -end_incremental -guide_file $results/route.guide
estimate_parasitics -global_routing
