# Engine clock tree: two corrections after the tree builder, before the repair that follows it.
# Sourced from flow/lzmf_engine/post_cts.tcl with the constraints read, the clocks propagated and
# the placement's parasitics estimated.
#
# On run R29's routed engine (slow corner, sign-off's 1.12 times capacitance, no derate) the
# register and macro clock pins spread from 1.528 to 1.880 ns:
# - Eleven flops sat on inner nets of the tree, beside the buffers that drive the leaves, and so
#   missed the leaves' stage: 1.528 to 1.565 ns, where the next sinks come from 1.635 ns.
# - The builder's balancing buffers (delaybuf_*) pad each clock gate's pin, not the tree that the
#   gate drives. Nine of the history parity groups, whose gates drive three levels of buffers,
#   came 1.831 to 1.880 ns behind two of them, and the heads macro 1.818 ns behind seven.
# The first correction moves such a flop to the nearest leaf of its net that has room; the second
# takes out a balancing buffer on the latest sink's path while every sink below it stays at or
# after the earliest sink, and repeats on the new latest sink. Neither adds a cell. The third
# (cb_pad_early_sinks) delays the earliest sinks by a buffer up to the latest.

global clock_balance_limit
set clock_balance_limit $::env(CTS_CLUSTER_SIZE)

proc cb_block {} {
    return [ord::get_db_block]
}

proc cb_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A buffer of the tree, or a clock gate, passes the clock on; anything else is a sink. The tree
# builder's dummy loads (clkload*) are inverters or buffers whose output is open.
proc cb_passes {iterm} {
    set inst [$iterm getInst]
    if {[string match clkload* [$inst getName]]} {
        return 0
    }
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
        return 1
    }
    if {[string match sg13g2_*lgcp_* $master] && $pin eq "CLK"} {
        return 1
    }
    return 0
}

proc cb_is_flop {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    return [expr {[string match sg13g2_*df* $master] && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc cb_is_dummy {iterm} {
    return [string match clkload* [[$iterm getInst] getName]]
}

proc cb_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc cb_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc cb_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return ""
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e3 || $arrival > 1e3} {
        return ""
    }
    return $arrival
}

# Nets of the tree below the clock port, each with the net that feeds its driver
proc cb_tree {} {
    global cb_parent cb_driver cb_domain
    array unset cb_parent
    array unset cb_driver
    array unset cb_domain
    set root [[[cb_block] findBTerm clk] getNet]
    set nets [list $root]
    set cb_parent([$root getName]) ""
    set cb_domain([$root getName]) clk
    set tree {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        lappend tree $net
        foreach iterm [cb_loads $net] {
            if {[cb_passes $iterm]} {
                set out [cb_output [$iterm getInst]]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    set child [$out getNet]
                    if {![info exists cb_parent([$child getName])]} {
                        set cb_parent([$child getName]) $net
                        set cb_driver([$child getName]) [$iterm getInst]
                        set cb_domain([$child getName]) [expr {[[$iterm getMTerm] getName] eq "CLK" ?
                            [[$iterm getInst] getName] : $cb_domain([$net getName])}]
                        lappend nets $child
                    }
                }
            }
        }
    }
    return $tree
}

# Register and macro clock pins below a net
proc cb_sinks_below {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set current [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [cb_loads $current] {
            if {[cb_passes $iterm]} {
                set out [cb_output [$iterm getInst]]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend nets [$out getNet]
                }
            } else {
                lappend sinks [cb_name $iterm]
            }
        }
    }
    return $sinks
}

proc cb_fanout {net} {
    return [llength [cb_loads $net]]
}

# Register clock pins that clk reaches, with their late arrival
proc cb_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins] {
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && $arrival > -1e3 && $arrival < 1e3} {
            lappend arrivals $pin $arrival
        }
    }
    return $arrivals
}

proc cb_spread {label} {
    set arrivals [cb_arrivals]
    set early Inf
    set late -Inf
    foreach {pin arrival} $arrivals {
        if {$arrival < $early} {
            set early $arrival
            set early_pin $pin
        }
        if {$arrival > $late} {
            set late $arrival
            set late_pin $pin
        }
    }
    puts [format "clock_balance: %s: %d sinks, %.3f ns (%s) to %.3f ns (%s), spread %.3f ns" $label \
        [expr {[llength $arrivals] / 2}] $early [get_full_name $early_pin] $late [get_full_name $late_pin] \
        [expr {$late - $early}]]
    return [list $early $early_pin $late $late_pin]
}

# First correction: a flop on a net that also drives buffers of the tree moves to the nearest leaf among that
# net's own leaves with room under the fanout limit, or else to the nearest leaf with room behind
# the same clock gate (or none), each within 150 um. A leaf drives only flops and the builder's dummies.
proc cb_is_leaf {net} {
    foreach load [cb_loads $net] {
        if {[cb_passes $load] || !([cb_is_flop $load] || [cb_is_dummy $load])} {
            return 0
        }
    }
    return 1
}

proc cb_nearest {iterm candidates reach} {
    global clock_balance_limit cb_driver
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $candidates {
        if {[cb_fanout $leaf] >= $clock_balance_limit} {
            continue
        }
        lassign [$cb_driver([$leaf getName]) getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance <= $reach && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $leaf $distance]
        }
    }
    return $best
}

proc cb_move_inner_flops {} {
    global cb_domain cb_driver
    set dbu [[cb_block] getDbUnitsPerMicron]
    set tree [cb_tree]
    set leaves {}
    foreach net $tree {
        if {[info exists cb_driver([$net getName])] && [cb_is_leaf $net]} {
            lappend leaves $net
        }
    }
    set moved 0
    foreach net $tree {
        set own {}
        set flops {}
        set buffers 0
        foreach iterm [cb_loads $net] {
            if {[cb_passes $iterm]} {
                if {[[$iterm getMTerm] getName] eq "A"} {
                    incr buffers
                }
                set out [cb_output [$iterm getInst]]
                if {$out ne "NULL" && [$out getNet] ne "NULL" && [lsearch -exact $leaves [$out getNet]] >= 0} {
                    lappend own [$out getNet]
                }
            } elseif {[cb_is_flop $iterm]} {
                lappend flops $iterm
            }
        }
        if {![llength $flops] || !$buffers} {
            continue
        }
        set domain $cb_domain([$net getName])
        set near {}
        foreach leaf $leaves {
            if {$cb_domain([$leaf getName]) eq $domain} {
                lappend near $leaf
            }
        }
        foreach iterm $flops {
            # Within 150 um either way: in trial R32e two history capture flops went 413 and 437 um
            # to a leaf of their own net and came out the engine's latest sinks once routed
            set best [cb_nearest $iterm $own [expr {150 * $dbu}]]
            if {$best eq ""} {
                set best [cb_nearest $iterm $near [expr {150 * $dbu}]]
            }
            if {$best eq ""} {
                puts "clock_balance: [cb_name $iterm] on [$net getName] left, no leaf with room"
                continue
            }
            lassign $best leaf distance
            set before [cb_arrival [cb_name $iterm]]
            $iterm disconnect
            $iterm connect $leaf
            puts [format "clock_balance: %s from %s to %s (%.1f um), was %.3f ns" [cb_name $iterm] \
                [$net getName] [$leaf getName] [expr {$distance / double($dbu)}] $before]
            incr moved
        }
    }
    return $moved
}

# Second correction: a balancing buffer on the latest sink's path is taken out when every sink
# below it, less the buffer's own stage, stays at or after the earliest sink
proc cb_bypass_balancing_buffers {} {
    global clock_balance_limit cb_parent cb_driver
    set removed 0
    for {set round 0} {$round < 100} {incr round} {
        lassign [cb_spread "round $round"] early early_pin late late_pin
        cb_tree
        set net [[sta::sta_to_db_pin $late_pin] getNet]
        set done 1
        while {$net ne "" && [info exists cb_driver([$net getName])]} {
            set buffer $cb_driver([$net getName])
            if {[string match delaybuf_* [$buffer getName]]} {
                set input [[$buffer findITerm A] getNet]
                set stage [expr {[cb_arrival [$buffer getName]/X] - [cb_arrival [$buffer getName]/A]}]
                set lowest Inf
                foreach name [cb_sinks_below $net] {
                    set arrival [cb_arrival $name]
                    if {$arrival ne "" && $arrival < $lowest} {
                        set lowest $arrival
                    }
                }
                set fanout [expr {[cb_fanout $input] - 1 + [cb_fanout $net]}]
                if {$lowest - $stage >= $early && $fanout <= $clock_balance_limit} {
                    puts [format "clock_balance: %s taken out (stage %.3f ns, sinks below from %.3f ns), %s now drives %d" \
                        [$buffer getName] $stage $lowest [$input getName] $fanout]
                    foreach iterm [cb_loads $net] {
                        $iterm disconnect
                        $iterm connect $input
                    }
                    odb::dbInst_destroy $buffer
                    odb::dbNet_destroy $net
                    incr removed
                    set done 0
                    break
                }
            }
            set net $cb_parent([$net getName])
        }
        if {$done} {
            break
        }
        estimate_parasitics -placement
    }
    return $removed
}

# Third correction: a buffer goes ahead of a driver on the earliest sink's path, the highest whose
# sinks all stay at or before the latest sink once delayed by it, and stays if the latest sink does
# not move; repeated on the new earliest sink. In engine trial R32y, routed, 136 flops behind the
# clock gates of u_link0's staged registers and of history parity groups came 1.48 to 1.56 ns,
# where the others came from 1.58 ns to the latest at 1.75 ns; at the placement estimate of the
# same tree they are 1.648 to 1.70 ns, and the others up to 1.865 ns. They set the engine's early
# insertion (the slow view's min_clock_tree_path, 1.209 ns in run R32 against 1.314 ns in R31), and
# the top counts an engine at the middle of its view's insertion.
proc cb_pad_early_sinks {} {
    global cb_parent cb_driver
    # One input pin is the load, so the smallest clock buffer of the top's balancing serves, and
    # it costs less clock power than the tree's sg13g2_buf_8
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set block [cb_block]
    set padded 0
    set tried {}
    for {set round 0} {$round < 40} {incr round} {
        lassign [cb_spread "early round $round"] early early_pin late late_pin
        cb_tree
        set net [[sta::sta_to_db_pin $early_pin] getNet]
        # A buffer's stage counts 0.12 ns until it is measured
        set chosen ""
        while {$net ne "" && [info exists cb_driver([$net getName])]} {
            set driver $cb_driver([$net getName])
            if {[$driver getName] in $tried} {
                break
            }
            set highest -Inf
            foreach name [cb_sinks_below $net] {
                set arrival [cb_arrival $name]
                if {$arrival ne "" && $arrival > $highest} {
                    set highest $arrival
                }
            }
            if {$highest + 0.12 > $late} {
                break
            }
            set chosen $driver
            set net $cb_parent([$net getName])
        }
        if {$chosen eq ""} {
            break
        }
        set input ""
        foreach iterm [$chosen getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                set input $iterm
            }
        }
        if {$input eq ""} {
            lappend tried [$chosen getName]
            continue
        }
        set feed [$input getNet]
        set name clkpad_early_$padded
        set buffer [odb::dbInst_create $block $master $name]
        lassign [$chosen getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_clk]
        $net setSigType CLOCK
        [$buffer findITerm A] connect $feed
        [$buffer findITerm X] connect $net
        $input disconnect
        $input connect $net
        estimate_parasitics -placement
        lassign [cb_spread "early round $round, ahead of [$chosen getName]"] new_early - new_late -
        if {$new_late > $late + 0.002 || $new_early <= $early} {
            puts [format "clock_balance: %s ahead of %s undone (%.3f to %.3f ns)" $name [$chosen getName] $new_early $new_late]
            $input disconnect
            $input connect $feed
            odb::dbInst_destroy $buffer
            odb::dbNet_destroy $net
            estimate_parasitics -placement
            lappend tried [$chosen getName]
            continue
        }
        puts [format "clock_balance: %s ahead of %s, earliest %.3f to %.3f ns" $name [$chosen getName] $early $new_early]
        incr padded
    }
    return $padded
}

cb_spread "built"
set moved [cb_move_inner_flops]
estimate_parasitics -placement
cb_spread "inner flops moved"
set removed [cb_bypass_balancing_buffers]
set padded [cb_pad_early_sinks]
puts "clock_balance: $moved flops moved to leaves, $removed balancing buffers taken out, $padded buffers ahead of early sinks"
