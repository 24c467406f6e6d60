set out $::env(XT_OUT)
set_thread_count $::env(NUM_CORES)
file mkdir $out

# design and parasitics
foreach lib $::env(XT_LIBS) {
    read_liberty $lib
}
if {$::env(XT_LEVEL) eq "flat"} {
    foreach netlist $::env(XT_NETLISTS) {
        read_verilog $netlist
    }
    link_design $::env(XT_TOP)
    read_spef -keep_capacitive_coupling $::env(XT_SPEF)
    set slices [get_cells -filter "ref_name == $::env(XT_SLICE_NAME)" *]
    if {![llength $slices]} {
        error "no $::env(XT_SLICE_NAME) in $::env(XT_TOP)"
    }
    foreach slice $slices {
        read_spef -keep_capacitive_coupling -path [get_full_name $slice] $::env(XT_SLICE_SPEF)
    }
} else {
    foreach lef $::env(XT_LEFS) {
        read_lef $lef
    }
    read_def $::env(XT_DEF)
    read_spef -keep_capacitive_coupling $::env(XT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(XT_SDC)
set_propagated_clock [all_clocks]

# every driver must carry the extraction; tie cells and constant nets have no wire to extract
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set channel [open $out/annotation.txt w]
puts $channel $annotation
close $channel
set channel [open $out/annotation_nets.tsv w]
set count 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set object [get_pins -quiet $name]
    if {$object eq ""} {
        set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $object]
    if {$net eq "NULL"} {
        set net ""
    }
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] + [llength [get_ports -quiet -of_objects $net -filter "direction==output"]]}]
    puts $channel [join [list $name [expr {$net eq "" ? "-" : [get_full_name $net]}] $loads] \t]
    incr count
}
puts $channel "end $count drivers"
close $channel

# One session, two readings that differ only in the crosstalk term. The fitted terms stay off in both, so that each
# reads the tables' delays as the sign-off timer does.
proc write_ends {file sides} {
    set channel [open $file w]
    foreach side $sides {
        set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1]
        foreach end $ends {
            set start [get_property $end startpoint]
            set launch [get_property $end startpoint_clock]
            set capture [get_property $end endpoint_clock]
            puts $channel [join [list $side [get_full_name [$end pin]] [format %.3f [expr {[$end slack] * 1e12}]] \
                [get_full_name $start] [expr {$launch eq "" ? "-" : [get_name $launch]}] \
                [expr {$capture eq "" ? "-" : [get_name $capture]}]] \t]
        }
    }
    puts $channel "end [llength $sides] sides"
    close $channel
}

# inputs of a gate that carry one signal are timed one by one, as the sign-off timer does
set_joint_inputs 0
set_signoff_aim
set_signoff_parts -fitted_terms 0 -crosstalk_terms 0
write_ends $out/ends_quiet.tsv $::env(XT_SIDES)
set_signoff_parts -fitted_terms 0 -crosstalk_terms 1
write_ends $out/ends_coupled.tsv $::env(XT_SIDES)

# The clocks have no fixed phase, so the coupled reading is taken again with them declared asynchronous, which
# makes every window of one clock meet every window of the other. The crossings' bounded paths are false in this
# reading and keep the first.
set clocks [lmap clock [all_clocks] {get_name $clock}]
if {[llength $clocks] > 1} {
    set_clock_groups -asynchronous {*}[concat {*}[lmap clock $clocks {list -group [get_clocks $clock]}]]
}
write_ends $out/ends_coupled_async.tsv $::env(XT_SIDES)
set_signoff_aim -off

# drivers, edges and receivers of every net, for the glitch screen
if {$::env(XT_NETS)} {
    set channel [open $out/nets.tsv w]
    set count 0
    foreach net [get_nets *] {
        set drivers {}
        set receivers {}
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set lib_pin [get_property $pin lib_pin_name]
            set clock [get_property $pin is_register_clock]
            set entry $master/$lib_pin:$clock:[get_full_name $pin]
            if {[get_property $pin direction] in {output inout}} {
                set slew [get_property $pin slew_min]
                set value [sta::pin_sim_logic_value $pin]
                lappend drivers $entry:[format %.2f $slew]:$value
            } else {
                lappend receivers $entry
            }
        }
        foreach port [get_ports -quiet -of_objects $net] {
            set name [get_full_name $port]
            if {[get_property $port direction] eq "input"} {
                set slew [get_property $port slew_min]
                set value [sta::pin_sim_logic_value [sta::get_port_pin $port]]
                lappend drivers port/in:0:$name:[format %.2f $slew]:$value
            } else {
                lappend receivers port/out:0:$name
            }
        }
        puts $channel [join [list [get_full_name $net] [join $drivers " "] [join $receivers " "]] \t]
        incr count
    }
    puts $channel "end $count nets"
    close $channel
}
puts "end crosstalk session"
