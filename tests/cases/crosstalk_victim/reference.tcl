set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(VICTIM_DIR)
set corner $::env(VICTIM_CORNER)

if {[llength $::env(VICTIM_LIBS)] == 0} {
    error "no library for $corner"
}
foreach lib $::env(VICTIM_LIBS) {
    read_liberty $lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $results/victim.def
read_spef $results/parasitics/$corner.spef

# timing as at sign-off: routed clocks, on-chip variation, all checks
read_sdc tests/cases/crosstalk_victim/func.sdc
foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# one line for each end and side, slack in ns
file mkdir $results/timing/func/$corner
set table $results/timing/func/$corner/sta.tsv
set out [open $table.part w]
foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    if {[llength $ends] == 0} {
        error "no timing end on the $side side"
    }
    foreach end $ends {
        set slack [$end slack]
        if {![string is double -strict $slack] || abs($slack) > 1e-6} {
            error "[get_full_name [$end pin]] has no slack on the $side side"
        }
        puts $out [join [list slack $side [$end check_role] [[$end pin] is_top_level_port] \
            [format %.6f [expr {$slack * 1e9}]] [get_full_name [$end pin]] \
            [get_full_name [get_property $end startpoint]]] \t]
    }
}
close $out
file rename -force $table.part $table
