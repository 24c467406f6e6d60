source flow/dtu_slice/load.tcl
set results $::env(RESULTS_DIR)

read_verilog $results/synth.v
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)

# core size from the synthesized area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set row_height [expr {[[$tap_master getSite] getHeight] / double($dbu)}]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [$master getName] -> vt]} {
        set twin [$db findMaster SDFHx1_ASAP7_75t_$vt]
        set scan_area [expr {$scan_area + [$twin getWidth] * [$twin getHeight] / double($dbu * $dbu) - $area}]
    }
}
# The outline is fixed: core width and height from the configuration, utilization as measured.
set width $::env(CORE_WIDTH)
set height $::env(CORE_HEIGHT)
set tap_distance 25.0
set taps [expr {$height / $row_height * (2 + $width / $tap_distance)}]
set utilization [expr {100 * ($cell_area + $scan_area + $taps * $tap_area + $macro_area) / ($width * $height)}]
set margin $::env(CORE_MARGIN)
puts [format "core %.3f x %.3f um at %.1f %%: cells %.1f um2, scan %.1f um2, taps %.1f um2, macros %.1f um2" \
    $width $height $utilization $cell_area $scan_area [expr {$taps * $tap_area}] $macro_area]

initialize_floorplan -site $::env(PLACE_SITE) \
    -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(MAKE_TRACKS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

source $::env(MACRO_PLACEMENT_TCL)
source $::env(TAPCELL_TCL)
source $::env(PDN_TCL)
source $::env(IO_CONSTRAINTS)
source $::env(POST_FLOORPLAN_TCL)

write_db $results/floorplan.odb
write_def $results/floorplan.def
