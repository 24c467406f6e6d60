source flow/sirente_dtu/load.tcl
source flow/sirente_dtu/extract.tcl
set results $::env(RESULTS_DIR)

read_db $results/$::env(ECO_FROM).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
source $::env(REPAIR_PARTS_TCL)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set_dont_use $::env(DONT_USE_CELLS)

# The last misses are repaired on the extracted routed wires, setup in a session with the slow corner alone and hold
# in one with the fast corner alone, because with both corners loaded the fast corner takes the slow corner's clock
# latencies and shows hold misses that do not exist.
set corner $::env(CORNERS)
set restore [expr {[info exists ::env(ECO_RESTORE)] && $::env(ECO_RESTORE) eq "1"}]
set pass [expr {$restore ? "restore" : $corner}]
extract_spef $results/eco_$pass.spef
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_worst_slack -max > $results/eco_${pass}_before.txt
report_worst_slack -min >> $results/eco_${pass}_before.txt

# fillers out first, so that new cells find room in the rows
remove_fillers
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# stronger drivers for the nets over their glitch margin, from the screen of the routed top
if {$pass eq "slow"} {
    set db [ord::get_db]
    set sized 0
    set in [open $results/glitch_sizing.tsv]
    foreach line [split [string trim [read $in]] \n] {
        if {$line eq ""} {
            continue
        }
        lassign [split $line \t] name old new
        set inst [$block findInst $name]
        if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
            error "glitch sizing: $name is not a $old"
        }
        if {![$inst swapMaster [$db findMaster $new]]} {
            error "glitch sizing: $name cannot take $new"
        }
        incr sized
    }
    close $in
    puts "glitch sizing: $sized drivers changed"
    # the larger inputs slow the stages before them
    repair_design
}

# Nets into clock-class receivers that the screen finds over margin are routed again under a rule of wider spacing,
# which takes most of their coupling away.
set ruled {}
if {$pass eq "slow"} {
    create_ndr -name glitch_rule -spacing $::env(GLITCH_RULE_SPACING) -width $::env(GLITCH_RULE_WIDTH)
    set in [open $results/glitch_rule.txt]
    foreach name [split [string trim [read $in]] \n] {
        if {$name eq ""} {
            continue
        }
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "glitch rule: no net $name"
        }
        assign_ndr -ndr glitch_rule -net $name
        lappend ruled $net
    }
    close $in
    puts "glitch rule: [llength $ruled] nets"
}

# Hold padding where switching neighbours take an end under its target (specification, section Crosstalk). The
# neighbours take the larger of the change read here under the flow's constraints and the change read under each
# mode's own before the pass. The register of such an end gets a hold uncertainty of its own, larger by what the
# neighbours take, and the hold repair pads it to the pass's margin. The fast pass pads a register only where the slack at SS of every end that
# the padding delays pays for it, so that the fix costs no setup.
source $::env(CROSSTALK_HOLD_TCL)

# The top reads a slice through its timing view, which holds none of the slice's own crosstalk, and reads a port's
# launch from the port budgets' reference, so an end launched from a slice or a port gets more in hand at FF, as
# much as the flat reading fell below the top's own at such ends.
proc start_allowance {start} {
    global corner
    if {$corner ne "fast"} {
        return 0.0
    }
    set block [ord::get_db_block]
    if {[$block findBTerm $start] ne "NULL"} {
        return $::env(XT_HOLD_PORT_ALLOWANCE)
    }
    set inst [$block findInst [file dirname $start]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
        return $::env(XT_HOLD_SLICE_ALLOWANCE)
    }
    return 0.0
}

proc crosstalk_hold {margin} {
    global corner results
    set guard $::env(XT_HOLD_GUARD)
    set setup [dict create]
    if {$corner eq "fast"} {
        set in [open $results/eco_setup_slack.tsv]
        foreach line [split [string trim [read $in]] \n] {
            dict set setup {*}[split $line \t]
        }
        close $in
    }
    # the change that the neighbours make under each mode's own constraints, read before the pass
    set mode_change [dict create]
    foreach mode $::env(XT_HOLD_MODES) {
        set in [open $results/eco_${corner}_${mode}_hold.tsv]
        set lines [split [string trim [read $in]] \n]
        close $in
        if {![regexp {^end \d+ ends$} [lindex $lines end]]} {
            error "eco_${corner}_${mode}_hold.tsv: no end line"
        }
        foreach line [lrange $lines 0 end-1] {
            lassign [split $line \t] pin quiet coupled
            set change [expr {$coupled - $quiet}]
            if {![dict exists $mode_change $pin] || [dict get $mode_change $pin] > $change} {
                dict set mode_change $pin $change
            }
        }
    }
    set log [open $results/eco_${corner}_crosstalk_hold.txt w]
    for {set round 1} {$round <= 2} {incr round} {
        set readings [crosstalk_hold_readings $::env(XT_HOLD_REACH)]
        set ends [dict create]
        dict for {pin reading} $readings {
            if {[dict exists $reading quiet] && [dict exists $reading coupled]} {
                dict lappend ends [file dirname $pin] $pin
            }
        }
        set extra [dict create]
        set padded {}
        set left 0
        dict for {inst pins} $ends {
            set need 0.0
            foreach pin $pins {
                set reading [dict get $readings $pin]
                set change [expr {[dict get $reading coupled] - [dict get $reading quiet]}]
                if {[dict exists $mode_change $pin]} {
                    set change [expr {min($change, [dict get $mode_change $pin])}]
                }
                set target [expr {$guard + [start_allowance [dict get $reading start]]}]
                if {[dict get $reading quiet] + $change < $target} {
                    set need [expr {max($need, $target - $change - $margin)}]
                }
            }
            if {$need <= 0.0} {
                continue
            }
            set clocks [get_pins -quiet -of_objects [get_cells -quiet $inst] -filter "is_register_clock==1"]
            set why ""
            if {$clocks eq ""} {
                set why "no register clock"
            }
            # every end of the register that the raised requirement pads must pay for it at SS
            foreach pin $pins {
                set short [expr {$margin + $need - [dict get $readings $pin quiet]}]
                if {$short > 0.0 && $corner eq "fast" && (![dict exists $setup $pin] ||
                        [dict get $setup $pin] < $::env(XT_HOLD_SS_FACTOR) * $short + $::env(XT_HOLD_SETUP_KEEP))} {
                    set why "setup at SS too small at $pin"
                }
            }
            if {$why ne ""} {
                puts $log "round $round: $inst not padded, $why"
                incr left
                continue
            }
            foreach clock $clocks {
                dict set extra [get_full_name $clock] $need
            }
            foreach pin $pins {
                if {$margin + $need > [dict get $readings $pin quiet]} {
                    lappend padded $pin
                }
            }
        }
        puts $log "round $round: [dict size $extra] registers padded, $left not padded"
        if {![dict size $extra]} {
            break
        }
        dict for {name need} $extra {
            set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $need}] [get_pins $name]
        }
        # Only new buffers, so that no cell on a shared path turns into a delay cell. The net into each padded pin
        # may take one even where it lies on a path kept for setup, because the buffer drives that pin alone.
        set held {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![$inst isDoNotTouch]} {
                $inst setDoNotTouch 1
                lappend held $inst
            }
        }
        set freed {}
        foreach pin $padded {
            set net [get_nets -quiet -of_objects [get_pins $pin]]
            if {$net ni {"" NULL}} {
                set net [[ord::get_db_block] findNet [get_full_name $net]]
                if {$net ne "NULL" && [$net isDoNotTouch]} {
                    $net setDoNotTouch 0
                    lappend freed $net
                }
            }
        }
        set hold_margin $margin
        set setup_margin $::env(XT_HOLD_SETUP_MARGIN)
        source $::env(HOLD_REPAIR_TCL)
        foreach inst $held {
            $inst setDoNotTouch 0
        }
        foreach net $freed {
            $net setDoNotTouch 1
        }
        foreach name [dict keys $extra] {
            unset_clock_uncertainty -hold [get_pins $name]
        }
    }
    close $log
}

# The hold pass sees no setup at the slow corner, and swapped the buffer of axi_wready for a delay cell that took
# 45 ps from a path of the AXI master, and put a hold buffer on a net of that path for the ends behind it. Every
# driver with less setup slack at SS than ECO_HOLD_KEEP_SLACK, and the net that it drives, stays as it is in that
# pass, which then pads the hold ends behind them on their own branches.
proc keep_paths {entries limit} {
    set block [ord::get_db_block]
    set kept {}
    foreach line $entries {
        lassign [split $line \t] name net_name slack
        if {$slack >= $limit} {
            continue
        }
        foreach object [list [$block findInst $name] [$block findNet $net_name]] {
            if {$object ne "NULL" && ![$object isDoNotTouch]} {
                $object setDoNotTouch 1
                lappend kept $object
            }
        }
    }
    puts "hold pass: [llength $kept] cells and nets on paths under $limit ps of setup slack kept"
    return $kept
}

set keep_file $results/eco_setup_keep.txt
if {$restore} {
    # The fast pass's padding can leave a net that is within the slew limit at FF and over it at SS (run top-50,
    # hold22867, an HB1xp67 on 80 um of wire to three loads, 377 ps against 320). Such nets are repaired here, as the
    # slow pass repairs the stages behind the glitch sizing, before the setup margin is read.
    repair_design
    # A padding cell of the fast pass costs at SS about twice its delay at FF, and once routed it can be slower than
    # the pass estimated (run top-46: an HB2xp67 of 135.5 ps at SS took u_ingest.entry_func[0][7] from +112.3 to
    # -13.3 ps of setup). Each end under the setup margin here has the fast pass's padding cells in front of it made
    # smaller, the largest first, down to the smallest.
    set in [open $results/eco_fast_padding.txt]
    set padding [dict create]
    foreach name [split [string trim [read $in]] \n] {
        dict set padding $name 1
    }
    close $in
    set cells $::env(HOLD_BUFFER_CELLS)
    set changed 0
    set log [open $results/eco_restore.txt w]
    set ends [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 \
        -slack_max $::env(XT_HOLD_SETUP_MARGIN)]
    foreach end $ends {
        set pin [$end pin]
        if {[$pin is_top_level_port]} {
            continue
        }
        while {[get_property $pin slack_max] < $::env(XT_HOLD_SETUP_MARGIN)} {
            set largest ""
            set rank 0
            set net [get_nets -quiet -of_objects $pin]
            while {$net ni {"" NULL}} {
                set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
                if {$driver eq ""} {
                    break
                }
                set name [get_full_name [get_cells -of_objects $driver]]
                if {![dict exists $padding $name]} {
                    break
                }
                set inst [$block findInst $name]
                set index [lsearch -exact $cells [[$inst getMaster] getName]]
                if {$index > $rank} {
                    set rank $index
                    set largest $inst
                }
                set net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == input"]]
            }
            if {$largest eq ""} {
                puts $log "[get_full_name $pin]: [format %.1f [get_property $pin slack_max]] ps, no padding cell to make smaller"
                break
            }
            puts $log "[get_full_name $pin]: [format %.1f [get_property $pin slack_max]] ps, [$largest getName] to [lindex $cells [expr {$rank - 1}]]"
            $largest swapMaster [[ord::get_db] findMaster [lindex $cells [expr {$rank - 1}]]]
            incr changed
        }
    }
    puts $log "$changed padding cells made smaller"
    close $log
} elseif {$corner eq "fast"} {
    set in [open $keep_file]
    set entries [split [string trim [read $in]] \n]
    close $in
    unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set kept [keep_paths $entries $::env(ECO_HOLD_KEEP_SLACK)]
    set hold_margin $::env(ECO_HOLD_SLACK_MARGIN)
    set clk_inputs [get_ports {wr_valid wr_addr[*] wr_len[*] wr_func[*] axi_awready axi_wready axi_bvalid axi_bresp[*]}]
    set_input_delay [expr {-$::env(ECO_HOLD_PORT_ALLOWANCE)}] -min {*}[at_mean_arrival clk] $clk_inputs
    source $::env(HOLD_REPAIR_TCL)
    set_input_delay 0 -min {*}[at_mean_arrival clk] $clk_inputs
    # the crosstalk padding takes larger delay cells, up to 139 ps at SS (HB4xp67 in run top-38)
    set kept [concat $kept [keep_paths $entries $::env(XT_HOLD_KEEP_SLACK)]]
    crosstalk_hold $hold_margin
    set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    foreach object $kept {
        $object setDoNotTouch 0
    }
    set out [open $results/eco_fast_padding.txt w]
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $out [$inst getName]
        }
    }
    close $out
} else {
    source $::env(ECO_REPAIR_TCL)
    # The fast pass does not see an end that misses hold at the slow corner alone, such as a port register clocked
    # later than the port registers' mean (run top-31, wr_addr[38] into the skid buffer, -2.1 ps), so such ends are
    # padded here, to no margin and with no other end touched.
    unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set hold_margin 0
    source $::env(HOLD_REPAIR_TCL)
    crosstalk_hold $hold_margin
    set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
    set out [open $results/eco_setup_slack.tsv w]
    foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
        puts $out "[get_full_name [$end pin]]\t[format %.2f [expr {[$end slack] * 1e12}]]"
    }
    close $out
    set keep {}
    set limit [expr {max($::env(ECO_HOLD_KEEP_SLACK), $::env(XT_HOLD_KEEP_SLACK))}]
    foreach pin [get_pins -filter "direction==output" */*] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack >= $limit} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set inst [$block findInst [file dirname [get_full_name $pin]]]
        set name [expr {$inst eq "NULL" || [[$inst getMaster] isBlock] ? "" : [$inst getName]}]
        lappend keep [list $name [expr {$net in {"" NULL} ? "" : [get_full_name $net]}] [format %.1f $slack]]
    }
    foreach port [all_inputs] {
        set slack [get_property $port slack_max]
        set net [get_nets -quiet -of_objects $port]
        if {$slack ne "" && $slack < $limit && $net ni {"" NULL}} {
            lappend keep [list "" [get_full_name $net] [format %.1f $slack]]
        }
    }
    set out [open $keep_file w]
    foreach entry $keep {
        puts $out [join $entry \t]
    }
    close $out
    puts "setup pass: [llength $keep] driver pins on paths under $limit ps of slack"
}

# the changed cells are legalized, and every net that touches a new, resized or moved cell is routed again
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
foreach net $ruled {
    dict set touched [$net getName] $net
}
set out [open $results/eco_${pass}_nets.txt w]
puts $out "[dict size $touched] nets routed again"
close $out
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental

filler_placement $::env(FILL_CELLS)
global_connect
detailed_route -output_drc $results/eco_${pass}_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
global_connect
check_placement

set antennas [check_antennas -report_file $results/route_antenna.rpt]
drt::check_drc -output_file $results/final_drc.rpt
puts "final: $antennas antenna violations, router markers in $results/final_drc.rpt"

write_db $results/$::env(ECO_TO).odb
write_def $results/$::env(ECO_TO).def
write_verilog -remove_cells [concat $::env(TAP_CELL_NAME) $::env(FILL_CELLS)] $results/$::env(ECO_TO).v
