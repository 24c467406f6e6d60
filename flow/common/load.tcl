set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib $::env([string toupper $corner]_LIB_FILES) {
            read_liberty -corner $corner $lib
        }
    }
} else {
    foreach lib $::env(LIB_FILES) {
        read_liberty $lib
    }
}

# a query in the constraints that matches nothing stops the flow
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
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
        error "$file: $message"
    }
}

# the net of a port, made if the netlist left the port open
proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# every threshold voltage but the first of VT_ORDER barred, for the steps that keep to the base one
proc keep_base_vt {} {
    set_dont_use [lmap vt [lrange $::env(VT_ORDER) 1 end] {string cat *_ASAP7_75t_ $vt}]
}
