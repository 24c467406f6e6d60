read_db $::env(ECO_DB)
set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]

# The spare cells and their tie nets are kept from every change, so the edit runs with that lifted, and it is set
# again after.
set kept {}
foreach object [concat [$block getInsts] [$block getNets]] {
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend kept $object
    }
}
source $::env(ECO_TCL)
foreach object $kept {
    $object setDoNotTouch 1
}
if {[llength [$block getInsts]] != $cells_before} {
    error "eco: the edit changed the number of cells"
}
set nets_added [expr {[llength [$block getNets]] - $nets_before}]

# A taken name only draws a warning from make_net, so the count is checked against the edit.
set edit [open $::env(ECO_TCL)]
set text [read $edit]
close $edit
set nets_asked [regexp -all -line {^make_net } $text]
if {$nets_added != $nets_asked} {
    error "eco: the edit asks for $nets_asked nets and $nets_added were made"
}
puts "eco: $nets_added nets added"

# every new net has one driver and a load
set faults 0
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]]} {
        continue
    }
    set drivers 0
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            incr drivers
        }
    }
    if {$drivers != 1 || [llength [$net getITerms]] < 2} {
        puts "eco: FAIL net [$net getName] has $drivers drivers and [llength [$net getITerms]] pins"
        incr faults
    }
}
if {$faults > 0} {
    error "eco: $faults faults in the applied edit"
}

# For the proof, each used spare flop takes the name of the register that it holds, as the edit's pair lines give.
if {[info exists ::env(ECO_NETLIST)]} {
    foreach {line spare register} [regexp -all -inline -line {^# pair (\S+) (\S+)$} $text] {
        set inst [$block findInst $spare]
        if {$inst eq "NULL"} {
            error "eco: no cell $spare to pair"
        }
        $inst rename $register
        puts "eco: $spare proved as $register"
    }
    write_verilog $::env(ECO_NETLIST)
}
