# Cell functions are evaluated in three states, with 0.5 standing for unknown, so that and, or and not become min,
# max and 1 - x.
namespace eval three_state {
    variable tokens {}
    variable next 0
}

proc three_state::peek {} {
    variable tokens
    variable next
    lindex $tokens $next
}

proc three_state::take {} {
    variable tokens
    variable next
    set token [lindex $tokens $next]
    incr next
    return $token
}

proc three_state::either {} {
    set left [exclusive]
    while {[peek] in {+ |}} {
        take
        set left "max($left,[exclusive])"
    }
    return $left
}

proc three_state::exclusive {} {
    set left [both]
    while {[peek] eq "^"} {
        take
        set right [both]
        set left "max(min($left,1-$right),min(1-$left,$right))"
    }
    return $left
}

proc three_state::both {} {
    set left [single]
    while {[peek] ni {+ | ^ ) ""}} {
        if {[peek] in {* &}} {
            take
        }
        set left "min($left,[single])"
    }
    return $left
}

proc three_state::single {} {
    variable pins
    set token [take]
    if {$token eq "!"} {
        set value "(1-[single])"
    } elseif {$token eq "("} {
        set value [either]
        if {[take] ne ")"} {
            error "unbalanced cell function"
        }
    } elseif {$token in {0 1}} {
        set value $token
    } elseif {[regexp {^[A-Za-z_]\w*$} $token]} {
        if {$token ni $pins} {
            lappend pins $token
        }
        set value "\$$token"
    } else {
        error "cell function has '$token'"
    }
    while {[peek] eq "'"} {
        take
        set value "(1-$value)"
    }
    return $value
}

# a procedure for one output of one master, taking its input values in the order it returns
proc three_state::compile {master pin function} {
    variable tokens [regexp -all -inline {[A-Za-z_]\w*|[01]|[!*+^&|()']} $function]
    variable next 0
    variable pins {}
    set body [either]
    if {$next != [llength $tokens]} {
        error "$master $pin: cannot read '$function'"
    }
    set name ::three_state::${master}_$pin
    proc $name $pins [list expr $body]
    list $name $pins
}

proc net_name {term} {
    set net [$term getNet]
    expr {$net eq "NULL" ? "" : [$net getName]}
}

# clock gates between a clock pin and its port, or 0 when the clock comes from elsewhere
proc clock_gates {inst} {
    set net [[$inst findITerm CLK] getNet]
    set gates {}
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set source NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set source [$pin getInst]
            }
        }
        if {$source eq "NULL"} {
            return 0
        }
        if {[string match ICG* [[$source getMaster] getName]]} {
            lappend gates [$source getName]
            set net [[$source findITerm CLK] getNet]
        } elseif {[$source findITerm A] ne "NULL"} {
            set net [[$source findITerm A] getNet]
        } else {
            return 0
        }
    }
    expr {$net eq "NULL" ? 0 : $gates}
}

# Flops that a reset defines. The netlist is run clock by clock in three states, from unknown flops, with the given
# ports held and every other input unknown, until no flop changes. Returns each defined flop with the cycle from
# which it is known.
proc defined_flops {held} {
    set block [ord::get_db_block]
    set cells {}
    set flops {}
    set gates {}
    set compiled {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set kind [$master getName]
        if {[$master isBlock]} {
            continue
        }
        if {[string match SDF* $kind] || [string match DFF* $kind]} {
            set pins {}
            foreach pin {D SI SE QN} {
                set term [$inst findITerm $pin]
                lappend pins [expr {$term eq "NULL" ? "" : [net_name $term]}]
            }
            lappend flops [list [$inst getName] {*}$pins [clock_gates $inst]]
            continue
        }
        if {[string match ICG* $kind]} {
            dict set gates [$inst getName] [list [net_name [$inst findITerm ENA]] [net_name [$inst findITerm SE]]]
            continue
        }
        set library [sta::find_liberty_cell $kind]
        if {$library eq "NULL" || $library eq ""} {
            continue
        }
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
                continue
            }
            set pin [[$term getMTerm] getName]
            if {![dict exists $compiled $kind $pin]} {
                set port [$library find_liberty_port $pin]
                set function [expr {$port eq "NULL" ? "" : [$port function]}]
                dict set compiled $kind $pin [expr {$function eq "" ? "" : [three_state::compile $kind $pin $function]}]
            }
            set entry [dict get $compiled $kind $pin]
            if {$entry eq ""} {
                continue
            }
            lassign $entry command inputs
            lappend cells [list [net_name $term] $command [lmap input $inputs {net_name [$inst findITerm $input]}]]
        }
    }

    # cells in order of their inputs
    set source {}
    foreach cell $cells {
        dict set source [lindex $cell 0] $cell
    }
    set ordered {}
    set visited {}
    foreach cell $cells {
        set stack [list [list $cell 0]]
        while {[llength $stack]} {
            lassign [lindex $stack end] current expanded
            set stack [lrange $stack 0 end-1]
            set output [lindex $current 0]
            if {$expanded} {
                dict set visited $output 2
                lappend ordered $current
                continue
            }
            if {[dict exists $visited $output]} {
                continue
            }
            dict set visited $output 1
            lappend stack [list $current 1]
            foreach input [lindex $current 2] {
                if {[dict exists $source $input] && ![dict exists $visited $input]} {
                    lappend stack [list [dict get $source $input] 0]
                }
            }
        }
    }

    set unknown {"" 0.5}
    foreach net [$block getNets] {
        lappend unknown [$net getName] 0.5
    }
    set state [lrepeat [llength $flops] 0.5]
    set defined {}
    for {set cycle 1} {$cycle <= 64} {incr cycle} {
        array unset values
        array set values $unknown
        foreach {port value} $held {
            set values([[[$block findBTerm $port] getNet] getName]) $value
        }
        foreach flop $flops current $state {
            if {[lindex $flop 4] ne ""} {
                set values([lindex $flop 4]) [expr {1 - $current}]
            }
        }
        foreach cell $ordered {
            lassign $cell output command inputs
            set values($output) [$command {*}[lmap input $inputs {set values($input)}]]
        }

        set changed 0
        set updated {}
        foreach flop $flops current $state {
            lassign $flop name data shift_in shift_enable output path
            set d $values($data)
            set si $values($shift_in)
            set se $values($shift_enable)
            if {$shift_enable eq ""} {
                set se 0
            }
            set loaded [expr {max(min(1 - $se, $d), min($se, $si), min($d, $si))}]
            set clocked [expr {$path eq "0" ? 0.5 : 1}]
            foreach gate $path {
                lassign [dict get $gates $gate] enable test
                set clocked [expr {min($clocked, max($values($enable), $values($test)))}]
            }
            if {$clocked == 1} {
                set after $loaded
            } elseif {$clocked == 0 || $loaded == $current} {
                set after $current
            } else {
                set after 0.5
            }
            if {$after != $current} {
                set changed 1
                if {$after != 0.5 && ![dict exists $defined $name]} {
                    dict set defined $name $cycle
                }
            }
            lappend updated $after
        }
        set state $updated
        if {!$changed} {
            break
        }
    }
    return $defined
}

