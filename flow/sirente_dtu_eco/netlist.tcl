source flow/sirente_dtu_eco/common.tcl

read_db $::env(ECO_START)/final.odb
set block [ord::get_db_block]

# start record
set start [cell_record]
write_cells start_cells.txt $start
write_wiring start_wires.txt [wiring]

# The edit may only make nets and move pins.
set edit [open $::env(ECO_EDIT)]
set number 0
foreach line [split [read $edit] \n] {
    incr number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words {make_net 2 disconnect_pin 3 connect_pin 3}
    if {![dict exists $words [lindex $line 0]]} {
        error "$::env(ECO_EDIT):$number: [lindex $line 0] is not make_net, disconnect_pin or connect_pin"
    }
    if {[llength $line] != [dict get $words [lindex $line 0]] || [string first ";" $line] >= 0} {
        error "$::env(ECO_EDIT):$number: one command a line, with its net and pin alone"
    }
}
close $edit

proc edit_pin {path} {
    set split [string last / $path]
    set inst [[ord::get_db_block] findInst [string range $path 0 $split-1]]
    if {$split < 1 || $inst eq "NULL"} {
        error "no instance for pin $path"
    }
    set pin [$inst findITerm [string range $path $split+1 end]]
    if {$pin eq "NULL"} {
        error "no pin $path"
    }
    return $pin
}

proc edit_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "no net $name"
    }
    return $net
}

# Spare cells and their tie nets are dont_touch, which refuses any edit of their pins. The mark is lifted on each
# cell and net that a command names, and put back once the edit is in.
set lifted {}
proc lift {object} {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend ::lifted $object
    }
}

proc net_name {pin} {
    set net [$pin getNet]
    expr {$net eq "NULL" ? "-" : [$net getName]}
}

# Each command is checked before and after, and any fault stops the step.
set made {}
set moved [dict create]
set touched [dict create]
rename make_net ::edit_make_net
rename connect_pin ::edit_connect_pin
rename disconnect_pin ::edit_disconnect_pin

proc make_net {name} {
    if {[[ord::get_db_block] findNet $name] ne "NULL"} {
        error "make_net $name: the net is there already"
    }
    ::edit_make_net $name
    edit_net $name
    lappend ::made $name
    dict set ::touched $name 1
}

proc disconnect_pin {name path} {
    set net [edit_net $name]
    set pin [edit_pin $path]
    if {[$pin getNet] ne $net} {
        error "disconnect_pin $name $path: the pin is on [net_name $pin]"
    }
    lift $net
    lift [$pin getInst]
    ::edit_disconnect_pin $name $path
    if {[$pin getNet] ne "NULL"} {
        error "disconnect_pin $name $path: the pin stays on [net_name $pin]"
    }
    if {![dict exists $::moved $path]} {
        dict set ::moved $path $name
    }
    dict set ::touched $name 1
}

proc connect_pin {name path} {
    set net [edit_net $name]
    set pin [edit_pin $path]
    if {[$pin getNet] ne "NULL"} {
        error "connect_pin $name $path: the pin is still on [net_name $pin]"
    }
    lift $net
    lift [$pin getInst]
    if {[::edit_connect_pin $name $path] != 1 || [$pin getNet] ne $net} {
        error "connect_pin $name $path: the pin did not join the net"
    }
    if {![dict exists $::moved $path]} {
        dict set ::moved $path -
    }
    dict set ::touched $name 1
}

source $::env(ECO_EDIT)

rename make_net {}
rename connect_pin {}
rename disconnect_pin {}
rename ::edit_make_net make_net
rename ::edit_connect_pin connect_pin
rename ::edit_disconnect_pin disconnect_pin
foreach object $lifted {
    $object setDoNotTouch 1
}

# no cell made or removed
set cells [cell_record]
foreach name [dict keys $cells] {
    if {![dict exists $start $name]} {
        error "the edit made cell $name"
    }
}
if {[dict size $cells] != [dict size $start]} {
    error "the edit removed [expr {[dict size $start] - [dict size $cells]}] cells"
}

# every new net has one driver and a load
foreach name $made {
    set net [edit_net $name]
    set drivers 0
    set loads 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            incr drivers
        } elseif {[$pin isInputSignal]} {
            incr loads
        }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1 || $loads < 1} {
        error "new net $name has $drivers drivers and $loads loads"
    }
}

# Spare cells whose pins moved are in use, and none of their inputs may stay open or on a tie net.
set ties [dict create]
foreach inst [$block getInsts] {
    if {[string match TIE* [[$inst getMaster] getName]]} {
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                dict set ties [[$pin getNet] getName] 1
            }
        }
    }
}
set spares [dict create]
foreach path [dict keys $moved] {
    set inst [[edit_pin $path] getInst]
    if {[string match $::env(SPARE_CELLS) [$inst getName]]} {
        dict set spares [$inst getName] [[$inst getMaster] getName]
    }
}
dict for {name master} $spares {
    foreach pin [[$block findInst $name] getITerms] {
        if {![$pin isInputSignal] || [$pin isSpecial]} {
            continue
        }
        set net [net_name $pin]
        if {$net eq "-" || [dict exists $ties $net]} {
            error "spare $name is used with input [[$pin getMTerm] getName] on [expr {$net eq "-" ? "no net" : $net}]"
        }
    }
}

# moved pins with their start and present nets, nets to route again, spares in use
set rewired {}
dict for {path from} $moved {
    set to [net_name [edit_pin $path]]
    if {$from ne $to} {
        lappend rewired [list $path $from $to]
    }
}
write_list netlist_rewired.txt $rewired
write_list netlist_nets.txt [lsort [dict keys $touched]]
write_list netlist_spares.txt [lmap {name master} $spares {list $name $master}]
puts "netlist: [llength $made] nets made, [llength $rewired] pins moved onto [dict size $touched] nets,\
    [dict size $spares] spare cells in use, no cell made or removed"

write_db $results/netlist.odb
