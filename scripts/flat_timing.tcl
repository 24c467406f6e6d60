set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set_thread_count $::env(NUM_CORES)

# The link is made from Liberty alone, for timing only. With LEF and a hierarchical link the slice's parasitics
# reached only the first slice, leaving 114,339 drivers unannotated.
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP_NAME)

# the top's parasitics, then the slice's extraction once for each copy
set slices [get_cells -filter "ref_name == $::env(SLICE_NAME)" *]
if {[llength $slices] == 0} {
    error "no $::env(SLICE_NAME) in $::env(TOP_NETLIST)"
}
set slice_names [lmap slice $slices {get_full_name $slice}]
read_spef $::env(TOP_SPEF)
foreach slice $slices {
    read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# every copy must carry the extraction, ties aside
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
puts [join [lsearch -all -inline [split $annotation \n] Found*] \n]
foreach name $slice_names {
    set missing [llength [lsearch -all -regexp [split $annotation \n] "^\\s*$name/"]]
    if {$missing > 10} {
        error "$missing drivers in $name have no parasitics"
    }
}

# With its tree built the top is timed as it stands, with port budgets from the mean clock arrival. Before that its
# clock network is ideal: the clock ports get no driving cell and their nets no estimate, and the clock is propagated
# from each slice's root, through the slice's own tree.
if {$::env(TOP_TREE)} {
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
    set_propagated_clock [all_clocks]
} else {
    rename all_inputs ::flat_all_inputs
    proc all_inputs {args} {
        ::flat_all_inputs -no_clocks {*}[lsearch -all -inline -not -exact $args -no_clocks]
    }
    read_sdc $::env(FLAT_SDC_DIR)/$mode.sdc
    rename all_inputs {}
    rename ::flat_all_inputs all_inputs
    set roots {}
    foreach slice $slices {
        foreach pin [get_pins -of_objects [get_nets [get_full_name $slice]/clk]] {
            if {[get_property $pin direction] eq "input" && ![get_property $pin is_hierarchical]} {
                lappend roots $pin
            }
        }
    }
    if {[llength $roots] < [llength $slices]} {
        error "[llength $roots] clock roots in [llength $slices] slices"
    }
    set_propagated_clock $roots

    # The top's tree is to meet the slices' registers at their mean clock arrival, so its registers take that
    # arrival as ideal latency.
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set name [get_full_name $pin]
        if {[lsearch -exact $slice_names [lindex [split $name /] 0]] < 0 || [get_property [$pin instance] is_macro]
            || [string match ICG* [get_property [$pin instance] ref_name]]} {
            continue
        }
        with_output_to_variable text {report_arrival -digits 3 $pin}
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend arrivals [expr {($early + $late) / 2}]
        }
    }
    if {![llength $arrivals]} {
        error "no clock arrival at the slices' registers"
    }
    set slice_latency [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    set_clock_latency $slice_latency [get_clocks clk]
    puts [format "top clock latency %.1f ps, the mean arrival at %d slice registers" $slice_latency [llength $arrivals]]
}

# the SRAM has a typical view only, so it takes twice the derate, as in the slice's own constraints
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# boundary pins and the slices' clock gates
set into {}
set out_of {}
foreach slice $slices {
    set name [get_full_name $slice]
    foreach pin [get_pins $name/*] {
        if {[get_property $pin is_clock] || [get_full_name $pin] eq "$name/clk"} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend into $pin
        } else {
            lappend out_of $pin
        }
    }
}
set entry_gates {}
set slice_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
    set name [get_full_name $gate]
    if {[string match */u_entry_gate.u_icg $name]} {
        lappend entry_gates [get_pins $name/ENA]
    }
    if {[lsearch -exact $slice_names [lindex [split $name /] 0]] >= 0} {
        lappend slice_gates [get_pins $name/ENA]
    }
}
foreach {label pins} [list "slice entry gates" $entry_gates "slice gates" $slice_gates] {
    if {[llength $pins] == 0} {
        error "no $label found"
    }
}

# worst path of each group, as a row: corner, mode, check, group, slack in ps, endpoint
proc worst {check group args} {
    global corner mode rows
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        lappend rows [list $corner $mode $check $group none -]
        return
    }
    set end [lindex $ends 0]
    set slack [expr {[$end slack] * 1e12}]
    lappend rows [list $corner $mode $check $group [format %.1f $slack] [get_full_name [get_property $end endpoint]]]
}

set rows {}
foreach check {setup hold} {
    worst $check "every path"
    worst $check "into the slices" -through $into
    worst $check "out of the slices" -through $out_of
    worst $check "slice entry gates" -to $entry_gates
    worst $check "every slice clock gate" -to $slice_gates
}

set writer [open $out/rows_${corner}_$mode.txt w]
foreach row $rows {
    puts $writer [join $row \t]
}
close $writer

report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 1 > $out/setup_${corner}_$mode.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 1 > $out/hold_${corner}_$mode.txt
report_checks -path_delay min_max -through $into -digits 1 > $out/into_slices_${corner}_$mode.txt
report_checks -path_delay min_max -through $out_of -digits 1 > $out/out_of_slices_${corner}_$mode.txt
report_checks -path_delay min_max -to $entry_gates -digits 1 > $out/entry_gates_${corner}_$mode.txt
