set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(VICTIM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/crosstalk_victim/victim.v
link_design crosstalk_victim

# floorplan
initialize_floorplan -site asap7sc7p5t -die_area {0 0 100 60} -core_area {2.16 2.16 97.84 57.84}
source $platform/openRoad/make_tracks.tcl

# pins
# clk enters above the east column, so the long clock wire lies on the launch side of the hold victim. That keeps its
# hold slack a few ps above zero at both corners.
set_io_pin_constraint -region top:85-86 -pin_names {clk}
set_io_pin_constraint -region left:25-35 -pin_names {async_clk data_in async_in quiet_in}
place_pins -hor_layers M4 -ver_layers M5

# Every victim runs in a corridor of its own, from a driver in the west column to its load in the east column,
# with its aggressors' drivers and loads in the same rows. Lower left corners in um.
set cells {
    clock_left 4.320 29.16
    clock_right 86.400 29.16

    setup_launch 4.320 12.15
    setup_delay_0 5.508 12.15
    setup_delay_1 5.994 12.15
    setup_delay_2 6.480 12.15
    setup_delay_3 6.966 12.15
    setup_delay_4 7.452 12.15
    setup_delay_5 7.938 12.15
    setup_aggressor_0_driver 4.320 12.96
    setup_aggressor_1_driver 5.616 12.96
    setup_driver 6.912 12.96
    setup_aggressor_0_capture 86.400 12.96
    setup_aggressor_1_capture 87.588 12.96
    setup_capture 88.776 12.96

    async_launch 4.320 31.05
    async_aggressor_0_launch 4.320 31.59
    async_aggressor_1_launch 5.508 31.59
    async_aggressor_0_driver 4.320 31.86
    async_driver 5.400 31.86
    async_aggressor_1_driver 5.778 31.86
    async_aggressor_0_capture 86.400 31.86
    async_capture 87.588 31.86
    async_aggressor_1_capture 88.776 31.86

    enable_aggressor_0_launch 4.320 39.69
    enable_aggressor_1_launch 5.508 39.69
    enable_aggressor_0_driver 4.320 39.96
    enable_aggressor_1_driver 5.616 39.96
    enable_driver 6.912 39.96
    enable_aggressor_0_capture 86.400 39.96
    enable_aggressor_1_capture 87.588 39.96
    clock_gate 88.776 39.96
    gated_reg 86.400 40.77
    tie_low 87.588 40.77

    quiet_reg 4.320 41.58

    data_aggressor_0_launch 4.320 42.93
    data_aggressor_1_launch 5.508 42.93
    data_aggressor_0_driver 4.320 43.20
    data_aggressor_1_driver 5.616 43.20
    data_driver 6.912 43.20
    data_aggressor_0_capture 86.400 43.20
    data_aggressor_1_capture 87.588 43.20
    glitch_capture 88.776 43.20

    hold_aggressor_0_launch 4.320 47.79
    hold_aggressor_1_launch 5.508 47.79
    hold_aggressor_0_driver 4.320 48.06
    hold_launch 5.400 48.06
    hold_aggressor_1_driver 6.588 48.06
    hold_aggressor_0_capture 86.400 48.06
    hold_capture 87.588 48.06
    hold_aggressor_1_capture 88.776 48.06
    hold_clock_delay_0 86.400 48.87
    hold_clock_delay_1 86.886 48.87
    hold_clock_delay_2 87.372 48.87
}

# placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set rows [$block getRows]
set bottom [lindex [[lindex $rows 0] getOrigin] 1]
set row_height [[[lindex $rows 0] getSite] getHeight]
foreach {name x y} $cells {
    set row [lindex $rows [expr {round(($y * $dbu - $bottom) / double($row_height))}]]
    place_inst -name $name -location [list $x $y] -orientation [$row getOrient] -status FIRM
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM"} {
        error "[$inst getName] has no place in the table"
    }
}
check_placement -verbose

# supply rails and straps
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# Signals keep to M2 and M3, so that the long runs of a corridor lie side by side on M2.
set_routing_layers -signal M2-M3
global_route
detailed_route -output_drc $results/route_drc.rpt

# route checks
if {[file size $results/route_drc.rpt] > 0} {
    error "the route has violations, see $results/route_drc.rpt"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        error "[$net getName] is not routed"
    }
}

write_def $results/victim.def
