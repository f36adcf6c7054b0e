# Top clock after routing: the engines' branches are aligned again on extracted parasitics.
# Sourced from flow/eco.tcl (ECO_CLOCK_TRIM) in each routed repair round, with the round's
# parasitics read and before its repair.
#
# The tree's balancing (flow/lzmf_top/clock_tree.tcl) pads each branch in steps of one
# sg13g2_buf_2 on the placement estimate. In run R32 it left the four engines' clock pins within
# 0.056 ns of each other there (the primaries 0.054 ns under the held target, the checkers on
# it), and routed and extracted the checkers' pins came 0.103 and 0.097 ns after the primaries'
# (1.751 and 1.760 ns against 1.648 and 1.663 ns, slow corner), each behind two of those buffers.
# The checkers' latest flops then set the flat skew (0.641 ns). Here a pad buffer comes out of a
# late engine's own branch for each whole step (0.12 ns, rounded) by which its pin follows the
# earliest engine's. Only sg13g2_buf_2 pads that drive one pin are taken, so no other sink moves;
# the delay cells of the coarse steps stay. The round's own extraction then measures the result.

proc ct_late {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 980 "clock trim: no pin $name"
    }
    set arrival [lindex [get_property $pin arrival_max_rise] 0]
    if {![string is double -strict $arrival] || $arrival < -1e3 || $arrival > 1e3} {
        utl::error FLW 981 "clock trim: no clk arrival at $name"
    }
    return $arrival
}

proc ct_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Pad buffers on an engine's own branch: from its clock pin up to the tap, those that drive a
# single pin
proc ct_branch_pads {iterm} {
    set pads {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 20} {incr depth} {
        if {$net eq "NULL" || [$net getName] eq "clk_tap"} {
            break
        }
        set driver [ct_driver $net]
        if {$driver eq ""} {
            break
        }
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} {
            break
        }
        if {[string match clk_pad_*_buffer [$driver getName]] && [[$driver getMaster] getName] eq "sg13g2_buf_2"} {
            lappend pads $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $pads
}

proc ct_remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

set ct_block [ord::get_db_block]
set ct_step 0.12
set ct_pins {}
foreach inst [$ct_block getInsts] {
    if {[[$inst getMaster] getName] eq "lzmf_engine"} {
        set iterm [$inst findITerm clk]
        if {$iterm eq "NULL"} {
            utl::error FLW 982 "clock trim: [$inst getName] has no clk pin"
        }
        lappend ct_pins $iterm
    }
}
if {[llength $ct_pins] != 4} {
    utl::error FLW 983 "clock trim: expected four engine clock pins, found [llength $ct_pins]"
}
set ct_arrivals {}
foreach iterm $ct_pins {
    dict set ct_arrivals [[$iterm getInst] getName] [ct_late "[[$iterm getInst] getName]/clk"]
}
set ct_earliest [tcl::mathfunc::min {*}[dict values $ct_arrivals]]
set ct_removed 0
foreach iterm $ct_pins {
    set name [[$iterm getInst] getName]
    set after [expr {[dict get $ct_arrivals $name] - $ct_earliest}]
    set count [expr {int(round($after / $ct_step))}]
    set pads [ct_branch_pads $iterm]
    set taken [lrange $pads 0 [expr {$count - 1}]]
    foreach pad $taken {
        ct_remove_pad $pad
        incr ct_removed
    }
    utl::info FLW 984 [format "Clock trim: %s clk at %.3f ns, %.3f ns after the earliest engine; %d of its %d pad buffers taken out." \
        $name [dict get $ct_arrivals $name] $after [llength $taken] [llength $pads]]
}
utl::info FLW 985 "Clock trim: $ct_removed pad buffers taken out."
