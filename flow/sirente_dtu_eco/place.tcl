source flow/sirente_dtu_eco/common.tcl

read_db $results/netlist.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
set start [read_record start_cells.txt]
set placeholders [list $::env(ECO_CLOCK_NET) $::env(ECO_SCAN_ENABLE_NET) $::env(ECO_TEST_MODE_NET)]

set new {}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]]} {
        lappend new $inst
    }
}

# nets that pull a new cell: signal nets up to a modest fanout, placeholders aside
set pull [dict create]
foreach inst $new {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getName] in $placeholders} {
            continue
        }
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= $::env(ECO_PLACE_FANOUT)} {
            dict set pull [$net getName] $net
        }
    }
}

# fixed points of each net: the start cells' pins and the ports
set fixed [dict create]
set movers [dict create]
dict for {name net} $pull {
    set points {}
    set cells {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[dict exists $start [$inst getName]]} {
            lassign [$pin getAvgXY] found x y
            if {$found} {
                lappend points [list $x $y]
            }
        } else {
            lappend cells [$inst getName]
        }
    }
    foreach port [$net getBTerms] {
        lassign [$port getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    dict set fixed $name $points
    dict set movers $name $cells
}

# Each new cell goes to the mean over its nets of the other pins on each net, start pins fixed and new cells
# where the last pass put them. Cells that reach no start pin begin at the mean of those that do.
set place [dict create]
set sum_x 0
set sum_y 0
set anchored 0
foreach inst $new {
    set xs {}
    set ys {}
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [dict exists $fixed [$net getName]]} {
            foreach point [dict get $fixed [$net getName]] {
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            }
        }
    }
    if {[llength $xs]} {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        dict set place [$inst getName] [list $x $y]
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr anchored
    }
}
if {!$anchored} {
    error "no new cell shares a net with a start cell"
}
foreach inst $new {
    if {![dict exists $place [$inst getName]]} {
        dict set place [$inst getName] [list [expr {$sum_x / $anchored}] [expr {$sum_y / $anchored}]]
    }
}
for {set pass 0} {$pass < $::env(ECO_PLACE_PASSES)} {incr pass} {
    set next [dict create]
    foreach inst $new {
        set name [$inst getName]
        set xs {}
        set ys {}
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || ![dict exists $pull [$net getName]]} {
                continue
            }
            set points [dict get $fixed [$net getName]]
            foreach cell [dict get $movers [$net getName]] {
                if {$cell ne $name} {
                    lappend points [dict get $place $cell]
                }
            }
            if {![llength $points]} {
                continue
            }
            lappend xs [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
            lappend ys [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        }
        if {[llength $xs]} {
            dict set next $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
        } else {
            dict set next $name [dict get $place $name]
        }
    }
    set place $next
}

foreach inst $new {
    lassign [dict get $place [$inst getName]] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
# Clock: the ungated clk tree is the part below the clock port through buffers and inverters alone. Its leaves that
# drive register clock pins take the new registers, and those that drive clock gates take the new clock gates, as
# the tree builder hung the start gates. A gated tree, such as the register block's bus gate, is never reached.
proc is_buffer {inst} {
    set master [[$inst getMaster] getName]
    expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}
}

proc is_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

proc is_register_clock {pin} {
    set inst [$pin getInst]
    expr {[[$pin getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock] && ![is_gate $inst]}
}

# leaves of the ungated tree, as two lists: nets that drive registers and nets that drive clock gates
proc ungated_leaves {port} {
    set block [ord::get_db_block]
    set register_leaves {}
    set gate_leaves {}
    set queue [list [[$block findBTerm $port] getNet]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        set registers 0
        set gates 0
        set others 0
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[is_buffer $inst]} {
                incr others
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend queue $out
                }
            } elseif {[is_register_clock $pin]} {
                incr registers
            } elseif {[is_gate $inst] && [[$pin getMTerm] getName] eq "CLK"} {
                incr gates
            } else {
                incr others
            }
        }
        if {!$others && $registers} {
            lappend register_leaves $net
        }
        if {!$others && $gates} {
            lappend gate_leaves $net
        }
    }
    list $register_leaves $gate_leaves
}

# clock gate above a net, or "" for a net of the ungated tree
proc gate_above {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_gate $inst]} {
            return [$inst getName]
        }
        set net [[$inst findITerm [expr {[is_buffer $inst] ? "A" : "CLK"}]] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    error "clock path above [$net getName] is too deep"
}

# buffers from a gate's output down to the first register below it
proc gate_depth {gate} {
    set net [[$gate findITerm GCLK] getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        set next ""
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            if {[is_register_clock $pin]} {
                return $depth
            }
            if {[is_buffer [$pin getInst]]} {
                set next [[[$pin getInst] findITerm Y] getNet]
            }
        }
        if {$next eq ""} {
            return $depth
        }
        set net $next
    }
    return $depth
}

proc pin_points {net} {
    set points {}
    foreach pin [$net getITerms] {
        lassign [$pin getAvgXY] found x y
        if {$found} {
            lappend points [list $x $y]
        }
    }
    return $points
}

proc pin_distance {pin point} {
    lassign [$pin getAvgXY] found x y
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
}

# Moves each pin to the nearest of the candidate nets that holds fewer than limit loads. Returns the pins that
# each net took.
proc connect_nearest {pins candidates limit label} {
    if {![llength $pins]} {
        return {}
    }
    if {![llength $candidates]} {
        error "no net to take the $label pins"
    }
    set points [dict create]
    set loads [dict create]
    foreach candidate $candidates {
        dict set points [$candidate getName] [pin_points $candidate]
        dict set loads [$candidate getName] [expr {[llength [$candidate getITerms]] - 1}]
    }
    set ranked_pins {}
    foreach pin $pins {
        set ranked {}
        foreach candidate $candidates {
            set nearest [tcl::mathfunc::min {*}[lmap point [dict get $points [$candidate getName]] {pin_distance $pin $point}]]
            lappend ranked [list $candidate $nearest]
        }
        set ranked [lsort -integer -index 1 $ranked]
        lappend ranked_pins [list $pin [lindex $ranked 0 1] $ranked]
    }
    set taken [dict create]
    foreach entry [lsort -integer -index 1 $ranked_pins] {
        lassign $entry pin nearest ranked
        set chosen ""
        foreach option $ranked {
            lassign $option candidate reach
            if {[dict get $loads [$candidate getName]] < $limit} {
                set chosen $candidate
                break
            }
        }
        if {$chosen eq ""} {
            error "every net for the $label pins holds $limit loads"
        }
        $pin disconnect
        $pin connect $chosen
        dict incr loads [$chosen getName]
        dict lappend taken [$chosen getName] $pin
        puts [format "%s: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$chosen getName], %.1f um away" \
            $label [expr {$reach / 1000.0}]]
    }
    return $taken
}

proc drop_placeholder {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        return
    }
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} {
        error "$name still has pins"
    }
    odb::dbNet_destroy $net
}

# a clock buffer placed at the middle of the given pins, which it drives from the input net
set buffer_master [[ord::get_db] findMaster $::env(ECO_CLOCK_BUF_CELL)]
proc insert_clock_buffer {name net_name input pins} {
    global block buffer_master new
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    set x 0
    set y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found pin_x pin_y
        incr x $pin_x
        incr y $pin_y
        $pin disconnect
        $pin connect $net
    }
    $buffer setLocation [expr {$x / [llength $pins] - [$buffer_master getWidth] / 2}] \
        [expr {$y / [llength $pins] - [$buffer_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    lappend new $buffer
    return $net
}

proc split_groups {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex [$pin getAvgXY] 1}]
    set ys [lmap pin $pins {lindex [$pin getAvgXY] 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index 1 [lmap pin $pins {list $pin [lindex [$pin getAvgXY] $index]}]]
    set half [expr {[llength $sorted] / 2}]
    concat [split_groups [lmap entry [lrange $sorted 0 [expr {$half - 1}]] {lindex $entry 0}] $limit] \
        [split_groups [lmap entry [lrange $sorted $half end] {lindex $entry 0}] $limit]
}

lassign [ungated_leaves $::env(ECO_CLOCK_PORT)] register_leaves gate_leaves
puts "clock: [llength $register_leaves] leaves of the ungated $::env(ECO_CLOCK_PORT) tree drive registers,\
    [llength $gate_leaves] drive clock gates"
set clock_net [$block findNet $::env(ECO_CLOCK_NET)]
set register_pins {}
set gate_pins {}
if {$clock_net ne "NULL"} {
    foreach pin [$clock_net getITerms] {
        if {[is_gate [$pin getInst]]} {
            lappend gate_pins $pin
        } else {
            lappend register_pins $pin
        }
    }
}
set limit $::env(ECO_CLOCK_LEAF_FANOUT)
set by_leaf [connect_nearest $register_pins $register_leaves $limit clock]
set by_gate_leaf [connect_nearest $gate_pins $gate_leaves $limit clock]
drop_placeholder $::env(ECO_CLOCK_NET)
set clock_nets [concat [dict keys $by_leaf] [dict keys $by_gate_leaf]]

# New registers farther from their leaf's driver than the reach hang on a buffer of their own, placed among them.
# Wired straight to leaves 75 to 86 um away, their clock pins had 100 ps of slew at the slow corner.
dict for {name pins} $by_leaf {
    set leaf [$block findNet $name]
    set driver [lindex [pin_points $leaf] 0]
    foreach pin [$leaf getITerms] {
        if {[$pin isOutputSignal]} {
            lassign [$pin getAvgXY] found x y
            set driver [list $x $y]
        }
    }
    set reach [tcl::mathfunc::max {*}[lmap pin $pins {pin_distance $pin $driver}]]
    if {$reach > $::env(ECO_CLOCK_REACH) * [$block getDbUnitsPerMicron]} {
        insert_clock_buffer clkbuf_eco_$name clknet_eco_$name $leaf $pins
        puts [format "clock: %d new registers on %s through clkbuf_eco_%s, up to %.1f um from the leaf's driver" \
            [llength $pins] $name $name [expr {$reach / 1000.0}]]
    }
}

# Below each new clock gate, as many buffer levels as under a start gate of its leaf: a trunk, then buffers that
# each drive a small group of its registers, placed among them. The gate stands amid the buffers it drives and takes
# the fastest threshold voltage. With two groups and the base threshold voltage, its registers came 73 ps after the
# mean of the tree, over the 50 ps that the clock report allows at port registers.
foreach gate $new {
    if {![is_gate $gate]} {
        continue
    }
    set leaf [[$gate findITerm CLK] getNet]
    set depth 1
    foreach pin [$leaf getITerms] {
        set inst [$pin getInst]
        if {[dict exists $start [$inst getName]] && [is_gate $inst]} {
            set depth [expr {max($depth, [gate_depth $inst])}]
        }
    }
    $gate swapMaster [[ord::get_db] findMaster $::env(ECO_CLOCK_GATE_CELL)]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks [lsearch -all -inline -not -exact [$gated getITerms] [$gate findITerm GCLK]]
    set groups [split_groups $sinks $::env(ECO_GATE_GROUP)]
    set number 0
    set leaves {}
    foreach group $groups {
        insert_clock_buffer [$gate getName]_clkbuf_leaf_$number [$gate getName]_clknet_leaf_$number $gated $group
        lappend leaves [[lindex $new end] findITerm A]
        incr number
    }
    for {set level 1} {$level < $depth} {incr level} {
        insert_clock_buffer [$gate getName]_clkbuf_trunk_$level [$gate getName]_clknet_trunk_$level $gated $leaves
        set leaves [list [[lindex $new end] findITerm A]]
    }
    set points [lmap pin [$gated getITerms] {lrange [$pin getAvgXY] 1 2}]
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    puts "clock: [$gate getName] on [$leaf getName] drives [llength $sinks] registers through $depth buffer levels,\
        as the start gates of that leaf"
}

foreach inst $new {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        continue
    }
    set gate [gate_above [$pin getNet]]
    if {[is_gate $inst] && $gate ne ""} {
        error "clock gate [$inst getName] hangs below $gate"
    }
    if {$gate ne "" && [dict exists $start $gate]} {
        error "[$inst getName] is clocked below the start clock gate $gate"
    }
}

set removed [legalize [lmap inst $new {$inst getName}] [remove_fill]]
write_list place_fill_removed.txt $removed
write_list place_clock_nets.txt $clock_nets

# scan enable and test mode: nets that drive the scan enables of start flops and the test enables of start clock
# gates, each held to the largest fanout of its kind in the start layout
proc enable_nets {kind start} {
    set nets {}
    set largest 0
    foreach net [[ord::get_db_block] getNets] {
        set count 0
        foreach pin [$net getITerms] {
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SE" && [dict exists $start [$inst getName]] &&
                    [string match $kind* [[$inst getMaster] getName]]} {
                incr count
            }
        }
        if {$count} {
            lappend nets $net
            set largest [expr {max($largest, [llength [$net getITerms]] - 1)}]
        }
    }
    list $nets $largest
}
proc placeholder_pins {name} {
    set net [[ord::get_db_block] findNet $name]
    expr {$net eq "NULL" ? {} : [$net getITerms]}
}
lassign [enable_nets SDF $start] candidates limit
set scan_nets [dict keys [connect_nearest [placeholder_pins $::env(ECO_SCAN_ENABLE_NET)] $candidates $limit "scan enable"]]
drop_placeholder $::env(ECO_SCAN_ENABLE_NET)
lassign [enable_nets ICG $start] candidates limit
set test_nets [dict keys [connect_nearest [placeholder_pins $::env(ECO_TEST_MODE_NET)] $candidates $limit "test mode"]]
drop_placeholder $::env(ECO_TEST_MODE_NET)

# Scan: the new flops go into the clk chain whose link between two consecutive cells they lengthen least, in a
# walk from the nearest flop onwards, between those two cells.
set chains [dict create]
set clocks [dict create]
set in [open $::env(ECO_START)/scan_chains.txt]
gets $in
while {[gets $in line] >= 0} {
    lassign [split $line \t] chain position name clock
    dict lappend chains $chain $name
    dict set clocks $chain $clock
}
close $in

set flops [lsearch -all -inline -glob -index 1 [lmap inst $new {list $inst [[$inst getMaster] getName]}] SDF*]
set flops [lmap flop $flops {lindex $flop 0}]
set best {}
if {[llength $flops]} {
    set x 0
    set y 0
    foreach flop $flops {
        lassign [centre $flop] flop_x flop_y
        incr x $flop_x
        incr y $flop_y
    }
    set x [expr {$x / [llength $flops]}]
    set y [expr {$y / [llength $flops]}]
    dict for {chain names} $chains {
        if {[dict get $clocks $chain] ne $::env(ECO_CLOCK_PORT) ||
                [llength $names] + [llength $flops] > $::env(SCAN_MAX_LENGTH)} {
            continue
        }
        set previous [centre [$block findInst [lindex $names 0]]]
        for {set index 1} {$index < [llength $names]} {incr index} {
            set next [centre [$block findInst [lindex $names $index]]]
            lassign $previous ax ay
            lassign $next bx by
            set cost [expr {abs($ax - $x) + abs($ay - $y) + abs($bx - $x) + abs($by - $y) - abs($ax - $bx) - abs($ay - $by)}]
            if {$best eq "" || $cost < [lindex $best 2]} {
                set best [list $chain $index $cost]
            }
            set previous $next
        }
    }
    if {$best eq ""} {
        error "no $::env(ECO_CLOCK_PORT) chain has room for [llength $flops] flops"
    }
    lassign $best chain index cost
    set names [dict get $chains $chain]
    set after [$block findInst [lindex $names [expr {$index - 1}]]]
    set before [$block findInst [lindex $names $index]]

    # walk: each next flop the nearest to the last one
    set order {}
    set here [centre $after]
    set left $flops
    while {[llength $left]} {
        set nearest {}
        foreach flop $left {
            lassign [centre $flop] fx fy
            set distance [expr {abs($fx - [lindex $here 0]) + abs($fy - [lindex $here 1])}]
            if {$nearest eq "" || $distance < [lindex $nearest 1]} {
                set nearest [list $flop $distance]
            }
        }
        set flop [lindex $nearest 0]
        lappend order $flop
        set left [lsearch -all -inline -not -exact $left $flop]
        set here [centre $flop]
    }

    set scan_in [[$before findITerm SI] getNet]
    foreach flop $order {
        if {[[$flop findITerm SI] getNet] ne "NULL"} {
            error "[$flop getName] has its scan input wired by the patch"
        }
        [$flop findITerm SI] connect $scan_in
        set scan_in [[$flop findITerm QN] getNet]
        if {$scan_in eq "NULL"} {
            set scan_in [odb::dbNet_create $block [$flop getName]_QN]
            [$flop findITerm QN] connect $scan_in
        }
    }
    set old [[$before findITerm SI] getNet]
    [$before findITerm SI] disconnect
    [$before findITerm SI] connect $scan_in
    dict set chains $chain [concat [lrange $names 0 [expr {$index - 1}]] [lmap flop $order {$flop getName}] \
        [lrange $names $index end]]
    puts [format "scan: %d flops into chain %d between %s and %s, %.1f um more wire, %d flops in the chain" \
        [llength $order] $chain [$after getName] [$before getName] [expr {$cost / 1000.0}] \
        [llength [dict get $chains $chain]]]
}
set out [open $results/scan_chains.txt w]
puts $out "chain\tposition\tinstance\tclock"
dict for {chain names} $chains {
    set position 0
    foreach name $names {
        puts $out "$chain\t[incr position]\t$name\t[dict get $clocks $chain]"
    }
}
close $out

set stitched {}
if {$best ne ""} {
    lappend stitched [$before getName]/SI
}
write_list place_rewired.txt $stitched

# nets whose pins changed here, beside those of the new cells
set changed [concat $clock_nets $scan_nets $test_nets]
if {$best ne ""} {
    lappend changed [$old getName] [$scan_in getName]
}
write_list place_nets.txt [lsort -unique $changed]

filler_placement -prefix $::env(ECO_FILL_PREFIX) $::env(FILL_CELLS)
global_connect
check_placement -verbose

# judged at placement: the new logic's ends on estimated wires
estimate_parasitics -placement
set ends {}
foreach inst $new {
    foreach pin [$inst getITerms] {
        if {[$pin isInputSignal] && [[$pin getMTerm] getName] in {D SI SE ENA}} {
            lappend ends [sta::db_to_sta_pin $pin]
        }
    }
}
foreach entry [read_list netlist_rewired.txt] {
    lappend ends [get_pins [lindex $entry 0]]
}
report_checks -path_delay max -to $ends -group_path_count 5 -digits 1
report_checks -path_delay min -to $ends -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -violators

write_db $results/place.odb
write_def $results/place.def
