set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(VICTIM_DIR)
set corner $::env(VICTIM_CORNER)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib $::env(VICTIM_LIBS) {
    read_liberty $lib
}
read_def $results/victim.def
read_spef -keep_capacitive_coupling $results/parasitics/$corner.spef
set ::clock_tree_built 1
read_sdc tests/cases/crosstalk_victim/func.sdc
set_propagated_clock [all_clocks]
set_signoff_aim

# victim: end, its sides, the victim net's driver input, driver output and load
set victims {
    hold {hold_capture/D min hold_launch/CLK hold_launch/QN hold_capture/D}
    setup {setup_capture/D max setup_driver/A setup_driver/Y setup_capture/D}
    glitch_enable {clock_gate/ENA {max min} enable_driver/A enable_driver/Y clock_gate/ENA}
    glitch_data {glitch_capture/D {max min} data_driver/A data_driver/Y glitch_capture/D}
    async {async_capture/D {max min} async_driver/A async_driver/Y async_capture/D}
}

# arrival at each pin of the worst path through a load, from the full report
proc arrivals {side load} {
    with_output_to_variable text {
        report_checks -path_delay $side -through $load -fields input_pin -digits 3
    }
    set times {}
    foreach line [split $text \n] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)} $line -> time pin] && ![dict exists $times $pin]} {
            dict set times $pin $time
        }
    }
    return $times
}

proc reading {label} {
    foreach {victim spec} $::victims {
        lassign $spec end sides input output load
        foreach side $sides {
            set path [find_timing_paths -to $end -path_delay $side]
            if {[llength $path] == 0} {
                error "$end has no $side path"
            }
            set times [arrivals $side $load]
            foreach pin [list $input $output $load] {
                if {![dict exists $times $pin]} {
                    error "$pin is not on the worst $side path to $load"
                }
            }
            puts [format "%-14s %-14s %-4s slack %9.2f  driver %8.2f  wire %8.2f" $label $victim $side \
                [get_property $path slack] [expr {[dict get $times $output] - [dict get $times $input]}] \
                [expr {[dict get $times $load] - [dict get $times $output]}]]
        }
    }
}

puts "victims at $corner, ps"
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
reading quiet
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
reading coupled

# The asynchronous victim again, with async_clk given a fixed phase that keeps its edges 500 ps off those of clk.
# A push that shrinks here came from overlapping windows in the reading above.
unset_clock_groups -asynchronous -all
create_clock -name async_clk -period 5000 -waveform {500 3000} [get_ports async_clk]
set_propagated_clock [get_clocks async_clk]
set victims [list async [dict get $victims async]]
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
reading "phased quiet"
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
reading "phased coupled"

puts "\ncouplings, fF"
report_net_couplings {hold_victim setup_victim glitch_enable glitch_data async_victim}
