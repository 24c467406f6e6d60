set step $::env(READ_STEP)
set views $::env(HANDOFF_IN)
set out_dir $::env(CHECK_DIR)
set top $::env(TOP_NAME)
set slice $::env(SLICE_NAME)
if {[info exists ::env(NUM_CORES)] && [llength [info commands set_thread_count]]} {
    set_thread_count $::env(NUM_CORES)
}

proc write_lines {file lines} {
    set out [open $file w]
    puts $out [join $lines \n]
    close $out
}

# a query in the constraints that matches nothing is an error
proc read_strict_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks}
    foreach query $queries {
        rename $query ::loose_$query
        proc $query {args} [format {
            set found [::loose_%1$s {*}$args]
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "%1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set failed [catch {read_sdc $file} message]
    foreach query $queries {
        rename $query {}
        rename ::loose_$query $query
    }
    if {$failed} {
        return $message
    }
    return ""
}

# pins of each block's Liberty cell, one line a pin
proc liberty_pins {library cell} {
    set lines {}
    foreach pin [get_lib_pins $library/$cell/*] {
        if {[$pin is_bus]} continue
        lappend lines "libpin $library [get_name $pin] [get_property $pin direction]"
    }
    return $lines
}

# the abstracts and the Liberty as the layout tool reads them
if {$step eq "abstract"} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $views/$slice.lef
    read_lef $views/$top.lef

    set db [ord::get_db]
    set dbu [[$db getTech] getDbUnitsPerMicron]
    set lines {}
    foreach name [list $top $slice] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            lappend lines "missing $name"
            continue
        }
        lappend lines "master $name [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
        foreach mterm [$master getMTerms] {
            lappend lines "pin $name [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL"} continue
                    lappend lines "shape $name [$mterm getName] [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
                }
            }
        }
        foreach box [$master getObstructions] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            lappend lines "obs $name [$layer getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
    foreach name [list $top $slice] {
        read_liberty $views/${name}_SS.lib
        lappend lines {*}[liberty_pins ${name}_SS $name]
    }
    write_lines $out_dir/abstract.txt $lines
}

# one Liberty file as the timer reads it
if {$step eq "liberty"} {
    set file $::env(LIBERTY_FILE)
    read_liberty $file
    set name [file rootname [file tail $file]]
    write_lines $out_dir/liberty_$name.txt [liberty_pins $name $::env(LIBERTY_CELL)]
}

# The flat netlist linked against the kit and the macro, each extraction annotated onto it, and the constraints of
# every mode read onto it.
if {$step eq "netlist"} {
    set corner $::env(READ_CORNER)
    foreach lib $::env(NETLIST_LIBS) {
        read_liberty $lib
    }
    read_verilog $views/$top.v
    link_design $top
    set lines {}

    set leaves 0
    set macros 0
    foreach cell [get_cells -hierarchical *] {
        if {[get_property $cell is_hierarchical]} continue
        incr leaves
        if {[string match $::env(MACRO_NAME) [get_property $cell ref_name]]} {
            incr macros
        }
        if {[$cell liberty_cell] eq "NULL"} {
            lappend lines "unlinked [get_full_name $cell] [get_property $cell ref_name]"
        }
    }
    set slices [get_cells -filter "ref_name == $slice" *]
    lappend lines "linked $corner $leaves leaf cells, $macros $::env(MACRO_NAME), [llength $slices] $slice"

    read_spef $views/${top}_$corner.spef
    foreach instance $slices {
        read_spef -path [get_full_name $instance] $views/${slice}_$corner.spef
    }

    # A driver without parasitics counts only where its net has a load, so that open outputs of cells are let be.
    with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
    set drivers 0
    set loaded 0
    set partial 0
    set listing ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found ([0-9]+) unannotated drivers} $line -> count]} {
            set listing unannotated
            continue
        }
        if {[regexp {^Found ([0-9]+) partially unannotated drivers} $line -> count]} {
            set partial $count
            set listing partial
            continue
        }
        set name [string trim $line]
        if {$name eq "" || $listing eq ""} continue
        if {$listing eq "partial"} {
            lappend lines "partial $corner $name"
            continue
        }
        incr drivers
        set pin [get_pins -quiet $name]
        if {[llength $pin] == 0} {
            set pin [get_ports -quiet $name]
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net]} {
            foreach other [get_pins -quiet -of_objects $net] {
                if {[get_property $other direction] eq "input" && ![get_property $other is_hierarchical]} {
                    incr loads
                }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} {
                    incr loads
                }
            }
        }
        if {$loads > 0} {
            incr loaded
            lappend lines "unannotated $corner $name $loads"
        }
    }
    lappend lines "annotation $corner $drivers unannotated drivers, $loaded of them loaded, $partial in part"

    if {$corner eq "SS"} {
        foreach mode $::env(MODES) {
            set message [read_strict_sdc $views/${top}_$mode.sdc]
            if {$message eq ""} {
                lappend lines "sdc $mode read"
            } else {
                lappend lines "sdc $mode failed: [string map {\n { }} $message]"
            }
        }
    }
    write_lines $out_dir/netlist_$corner.txt $lines
}

# Slack at a few ports of each interface, once on the routed top and once on the block's Liberty in a wrapper. Both
# take the port budgets from the ideal clock edge, as the Liberty does, and propagate the clock, so that the model
# adds its own insertion delay. Inputs then show hold slack short by about that delay in both.
proc port_slacks {ports} {
    set lines {}
    foreach name $ports {
        set port [get_ports $name]
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
        lappend lines "slack [get_full_name $port] [get_property $port direction] $setup $hold"
    }
    return $lines
}

if {$step eq "routed"} {
    foreach lib $::env(ROUTED_LIBS) {
        read_liberty $lib
    }
    read_db $::env(TOP_DB)
    read_spef $views/${top}_SS.spef
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_lines $out_dir/slack_routed.txt [port_slacks $::env(COMPARE_PORTS)]
}

if {$step eq "model"} {
    read_liberty $views/${top}_SS.lib
    read_verilog $out_dir/wrapper.v
    link_design ${top}_wrapper
    read_sdc $::env(VIEW_SDC)
    set_propagated_clock [all_clocks]
    write_lines $out_dir/slack_model.txt [port_slacks $::env(COMPARE_PORTS)]
}
