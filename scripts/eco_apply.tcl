read_db $::env(ECO_DB)
set block [ord::get_db_block]

set cells_before [llength [$block getInsts]]
set nets_before [llength [$block getNets]]
source $::env(ECO_TCL)
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
set nets_added [expr {[llength [$block getNets]] - $nets_before}]
puts "eco: $cells_added cells and $nets_added nets added"

# A taken name only draws a warning from make_instance and make_net, so the counts are checked against the edit.
set edit [open $::env(ECO_TCL)]
set text [read $edit]
close $edit
set cells_asked [regexp -all -line {^make_instance } $text]
set nets_asked [regexp -all -line {^make_net } $text]
if {$cells_added != $cells_asked || $nets_added != $nets_asked} {
    error "eco: the edit asks for $cells_asked cells and $nets_asked nets"
}

# every new net has exactly one driver, and only scan inputs stay open
set faults 0
foreach net [$block getNets] {
    if {![string match eco_* [$net getName]] || [lsearch {eco_clock eco_scan_enable eco_test_mode} [$net getName]] >= 0} {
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
set open_pins 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE"} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {[$pin isSpecial] || [$pin getNet] ne "NULL" || ![$pin isInputSignal]} {
            continue
        }
        if {[[$pin getMTerm] getName] ne "SI"} {
            puts "eco: FAIL pin [$inst getName]/[[$pin getMTerm] getName] is open"
            incr faults
        }
        incr open_pins
    }
}
puts "eco: $open_pins scan inputs left for the stitch"
if {$faults > 0} {
    error "eco: $faults faults in the applied edit"
}

# For the proof alone, each placeholder joins the net it stands for.
if {[info exists ::env(ECO_NETLIST)]} {
    foreach {placeholder port} {eco_clock clk eco_scan_enable scan_en eco_test_mode test_mode} {
        set from [$block findNet $placeholder]
        set to [[$block findBTerm $port] getNet]
        foreach pin [$from getITerms] {
            $pin disconnect
            $pin connect $to
        }
        odb::dbNet_destroy $from
    }

    # The checker refuses an open input, and the scan input is not seen while scan_en is held low in the proof.
    set shift_enable [[$block findBTerm scan_en] getNet]
    foreach inst [$block getInsts] {
        set pin [$inst findITerm SI]
        if {[$inst getPlacementStatus] eq "NONE" && $pin ne "NULL" && [$pin getNet] eq "NULL"} {
            $pin connect $shift_enable
        }
    }
    write_verilog $::env(ECO_NETLIST)
}
