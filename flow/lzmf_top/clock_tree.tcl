# Top clock: trunk from the clk port to the array centre, branches to the engines and the band

# The flow sources this file inside a procedure, so the values that the procedures below share
# are global
global block dbu buffer_master internal tap band band_sinks gate_pins
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]

# Buffer at a point in microns between two nets. The detailed placement after the tree
# legalises it into the nearest free row. Each buffer takes the name of the net it drives with a
# suffix, because Yosys reads cells and nets from one name space (run R13 stopped sign-off's
# power and IR checks on a buffer and a net both named clk_band).
proc place_buffer {name x y input output} {
    global block dbu buffer_master
    set inst [odb::dbInst_create $block $buffer_master ${name}_buffer]
    set width [expr {[$buffer_master getWidth] / $dbu}]
    $inst setLocation [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    return $inst
}

proc clock_net {name} {
    global block
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    return $net
}

proc move_sinks {iterms net} {
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
}

proc centre {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Clock port and its loads
set clk_port [$block findBTerm clk]
set clk [$clk_port getNet]
set loads [$clk getITerms]
if {[llength $loads] == 0} {
    utl::error FLW 930 "clk drives nothing"
}

# Engines: the partitions on clk. The array's outline sets the centre column and the tap.
set engine_pins {}
foreach iterm $loads {
    if {[[[$iterm getInst] getMaster] getName] eq "lzmf_engine"} {
        lappend engine_pins $iterm
    }
}
if {[llength $engine_pins] != 4} {
    utl::error FLW 931 "expected four engine clock pins on clk, found [llength $engine_pins]"
}
set array_x0 Inf
set array_y0 Inf
set array_x1 -Inf
set array_y1 -Inf
foreach iterm $engine_pins {
    set box [[$iterm getInst] getBBox]
    set array_x0 [expr {min($array_x0, [$box xMin] / $dbu)}]
    set array_y0 [expr {min($array_y0, [$box yMin] / $dbu)}]
    set array_x1 [expr {max($array_x1, [$box xMax] / $dbu)}]
    set array_y1 [expr {max($array_y1, [$box yMax] / $dbu)}]
}
set centre_x [expr {($array_x0 + $array_x1) / 2.0}]
set centre_y [expr {($array_y0 + $array_y1) / 2.0}]

# The other loads: the band above the array, and the lockup latches between the engines' chains
# at the array centre
set band_sinks {}
set centre_sinks {}
foreach iterm $loads {
    if {$iterm in $engine_pins} {
        continue
    }
    if {[[[$iterm getInst] getBBox] yMin] / $dbu >= $array_y1} {
        lappend band_sinks $iterm
    } else {
        lappend centre_sinks $iterm
    }
}
set band_y0 Inf
foreach iterm $band_sinks {
    set band_y0 [expr {min($band_y0, [[[$iterm getInst] getBBox] yMin] / $dbu)}]
}
utl::info FLW 932 "clk: [llength $engine_pins] engine pins, [llength $band_sinks] band sinks, [llength $centre_sinks] sinks at the array centre."

# Trunk: east along the south margin to the foot of the centre channel, north to the tap.
# No row lies along the margin, so the port drives the first buffer across the whole width.
foreach iterm $loads {
    $iterm disconnect
}
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set south_pin_y [lindex [lsort -real [lmap iterm $engine_pins {lindex [centre [$iterm getBBox]] 1}]] 0]
set trunk_0 [clock_net clk_trunk_0]
set trunk_1 [clock_net clk_trunk_1]
set tap [clock_net clk_tap]
place_buffer clk_trunk_0 $centre_x $core_y0 $clk $trunk_0
place_buffer clk_trunk_1 $centre_x $south_pin_y $trunk_0 $trunk_1
place_buffer clk_tap $centre_x $centre_y $trunk_1 $tap

# Engine branches: one buffer beside each engine's clock pin, all four driven by the tap. The
# column beside the north engines has no rows (flow/lzmf_top/column_rows.tcl), so their buffers
# sit at the array centre and drive the pin up the column.
foreach iterm $engine_pins {
    lassign [centre [$iterm getBBox]] x y
    set y [expr {min($y, $centre_y)}]
    set name clk_branch_[[$iterm getInst] getName]
    set branch [clock_net $name]
    set side [expr {$x < $centre_x ? 1 : -1}]
    set width [expr {[$buffer_master getWidth] / $dbu}]
    place_buffer $name [expr {$x + $side * ($width / 2.0 + 1.0)}] $y $tap $branch
    move_sinks [list $iterm] $branch
}

# Band branch: north up the centre channel to the band's lowest row, where its tree starts
set band_0 [clock_net clk_band_0]
set band_1 [clock_net clk_band_1]
set band [clock_net clk_band]
place_buffer clk_band_0 $centre_x $centre_y $tap $band_0
place_buffer clk_band_1 $centre_x $band_y0 $band_0 $band_1
place_buffer clk_band $centre_x $band_y0 $band_1 $band
move_sinks $band_sinks $band

# Centre branch: the lockup latches at the tap
set centre_net [clock_net clk_centre]
place_buffer clk_centre $centre_x $centre_y $tap $centre_net
move_sinks $centre_sinks $centre_net

# Clock nets behind gates and the test clock mux get their trees only when listed. The clock pins
# of those cells are kept for the balancing, where each is a root of its own.
set tree_nets [list clk_band clk_centre]
set gate_pins {}
foreach iterm $band_sinks {
    set inst [$iterm getInst]
    if {[$inst isBlock] || [get_property [sta::find_pin [$iterm getName]] is_register_clock]} {
        continue
    }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [get_property [sta::find_pin [$load getName]] is_register_clock]} {
                lappend tree_nets [[$output getNet] getName]
                if {$iterm ni $gate_pins} {
                    lappend gate_pins $iterm
                }
                break
            }
        }
    }
}

# Balance
# The tree builder balances nothing here: with listed nets its latency balancer looks for paths
# that start at each listed net, finds none (CTS-0179) and inserts no delay. Every group of
# sinks is therefore padded to the latest one, with delay cells just ahead of the group's root.
# An engine's flops count at its pin's arrival plus the middle of the view's internal insertion.
set engine_view [lsearch -inline -glob $::env(SLOW_LIB_FILES) *lzmf_engine_slow.lib]
if {$engine_view eq ""} {
    utl::error FLW 937 "no slow view of lzmf_engine among the slow libraries"
}
set stream [open $engine_view]
set text [read $stream]
close $stream
if {![regexp {pin\("clk"\) \{(.*?)\n    \}} $text -> clk_pin]} {
    utl::error FLW 938 "$engine_view: no clk pin"
}
set internal 0.0
foreach side {min max} {
    set pattern [string map [list SIDE $side] {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}]
    if {![regexp $pattern $clk_pin -> delay]} {
        utl::error FLW 934 "$engine_view: no ${side}_clock_tree_path on clk"
    }
    set internal [expr {$internal + $delay / 2.0}]
}

# Runs R14 to R20 counted the engines' insertion 0.15 ns more here. That made up for the stock
# clock wire of the placement estimate, which put the band's long register tree too late against
# the engines; with the wire below fitted to the routed tree, the engines count at the view's middle.

# Late arrival of the rising edge of clk at a pin in ns; with both corners loaded, the slow one's
proc late_arrival {iterm} {
    set vertex [lindex [[sta::find_pin [$iterm getName]] vertices] 0]
    set edge [[sta::find_clock clk] time rise]
    set late ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
                set time [sta::time_sta_ui [expr {[$path arrival] - $edge}]]
                if {$late eq "" || $time > $late} {
                    set late $time
                }
            }
        }
        $paths finish
    }
    if {$late eq ""} {
        utl::error FLW 935 "no clk arrival at [$iterm getName]"
    }
    return $late
}

# Register clock pins below a root, through clock nets only, down to the next root
proc group_sinks {iterm roots} {
    if {[get_property [sta::find_pin [$iterm getName]] is_register_clock]} {
        return [list $iterm]
    }
    set sinks {}
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && $load ni $roots} {
                lappend sinks {*}[group_sinks $load $roots]
            }
        }
    }
    return $sinks
}

# Roots that lie below a root
proc nested_roots {iterm roots} {
    set nested {}
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            if {$load in $roots} {
                lappend nested $load
            } elseif {![get_property [sta::find_pin [$load getName]] is_register_clock]} {
                lappend nested {*}[nested_roots $load $roots]
            }
        }
    }
    return $nested
}

# Every root below a root, at any depth
proc subtree_roots {iterm roots} {
    set below {}
    foreach nested [nested_roots $iterm $roots] {
        lappend below $nested {*}[subtree_roots $nested $roots]
    }
    return $below
}

# Middle of the late arrivals of a group
proc group_arrival {sinks} {
    global internal
    set arrivals {}
    foreach sink $sinks {
        set arrival [late_arrival $sink]
        if {[[$sink getInst] isBlock] && [[[$sink getInst] getMaster] getName] eq "lzmf_engine"} {
            set arrival [expr {$arrival + $internal}]
        }
        lappend arrivals $arrival
    }
    return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# Delay cells ahead of a pin, up to 40 um back from it toward the net's driver. At the pin, the
# cells of the primaries' branches sat beside the engines' clock pins, where the checkers' nets
# cross the centre column, and global routing failed there (run R16 and the trial of run R17).
proc pad {iterm master count} {
    global block dbu
    set net [$iterm getNet]
    lassign [centre [$iterm getBBox]] x y
    foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
            lassign [centre [$driver getBBox]] driver_x driver_y
            set distance [expr {hypot($driver_x - $x, $driver_y - $y)}]
            if {$distance > 0} {
                set back [expr {min(40.0, $distance) / $distance}]
                set x [expr {$x + ($driver_x - $x) * $back}]
                set y [expr {$y + ($driver_y - $y) * $back}]
            }
            break
        }
    }
    for {set step 0} {$step < $count} {incr step} {
        set name clk_pad_[incr ::clock_pads]
        set inst [odb::dbInst_create $block $master ${name}_buffer]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        set output [clock_net $name]
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} {
                $pin connect $net
            } elseif {[$pin isOutputSignal]} {
                $pin connect $output
            }
        }
        $iterm disconnect
        $iterm connect $output
        set net $output
    }
}

# Roots: each engine branch, the centre branch, each tree that the band net drives, and each
# block buffer's clock pin. Delay cells go in coarse steps first, then buffers, each step short
# of the need so that the next measurement decides the rest. A root below one that was padded
# waits for the next measurement.
proc balance_clock_groups {} {
    global tap band band_sinks gate_pins clock_pads
    set roots {}
    foreach iterm [$tap getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clk_band_0_buffer"} {
            lappend roots $iterm
        }
    }
    foreach iterm [$band getITerms] {
        if {[$iterm isInputSignal]} {
            lappend roots $iterm
        }
    }
    foreach iterm $band_sinks {
        if {[[$iterm getInst] isBlock]} {
            lappend roots $iterm
        }
    }
    # Each clock gate and the test clock mux: in run R20 the band's gated tree, as one group, spread
    # from 3.116 ns (ch1's compare gates) to 3.419 ns (ch0's block-buffer capture clock, five levels
    # below its gate) after routing, slow corner, and its middle sat 0.18 ns after the register
    # tree's. Padded one by one, each gate's sinks meet the others'.
    lappend roots {*}$gate_pins

    # Clock wire of the placement estimate. R20's routed clock nets lie 68% on Metal3 (the rest
    # mostly Metal2) at the tree's double-width rule, about 0.77 ohm and 0.2 fF a micron. Set so,
    # the estimate on R20's tree put each group's middle within 0.093 ns of the routed one's,
    # against 0.212 ns with the platform's clock wire (2.49 ohm, 0.145 fF). The setting stays for the
    # repair after the tree.
    set_wire_rc -clock -resistance 0.8e-3 -capacitance 2.0e-4

    set clock_pads 0
    set target_held 0
    set coarse [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
    set fine [[ord::get_db] findMaster sg13g2_buf_2]
    foreach {master step} [list $coarse 0.75 $coarse 0.75 $fine 0.12 $fine 0.12 $fine 0.12 $fine 0.12 $fine 0.12 $fine 0.12 $fine 0.12] {
        estimate_parasitics -placement
        sta::find_timing_cmd 1
        set groups {}
        foreach root $roots {
            set sinks [group_sinks $root $roots]
            if {[llength $sinks]} {
                lappend groups $root [group_arrival $sinks]
            }
        }
        # The fine steps keep the target of the first: legalising the new cells moved the latest
        # group later by a few picoseconds a step, and the target followed it, from 3.617 to
        # 3.911 ns over eight steps in trial R21d
        if {!$target_held} {
            set target [tcl::mathfunc::max {*}[dict values $groups]]
            set target_held [expr {$master eq $fine}]
        }
        set added 0
        set moved {}
        dict for {root arrival} $groups {
            # A root pads no more than the groups below it still need, or they would pass the
            # target: the two registers on the band's gated tree had its gates padded past the
            # latest group, step after step, in trial R21a
            set need [expr {$target - $arrival}]
            foreach below [subtree_roots $root $roots] {
                if {[dict exists $groups $below]} {
                    set need [expr {min($need, $target - [dict get $groups $below])}]
                }
            }
            # Coarse cells stay short of the need, and fine ones take the nearest count, which
            # halves what the last step can leave. With a target that followed the latest group,
            # that rose step after step (from 3.607 to 3.836 ns in trial R21b); held, it stays.
            # Trial R21e took a fine cell only from three quarters of a step, and the test clock
            # mux's five scan-mode sinks were left 0.09 ns early here and 0.19 ns early routed.
            if {$master eq $coarse} {
                set count [expr {int($need / $step)}]
            } else {
                set count [expr {int(round($need / $step))}]
            }
            if {$count > 0 && $root ni $moved} {
                pad $root $master $count
                incr added $count
                lappend moved {*}[subtree_roots $root $roots]
            }
        }
        utl::info FLW 936 [format "Clock groups at %.3f to %.3f ns, target %.3f: %d %s added." \
            [tcl::mathfunc::min {*}[dict values $groups]] [tcl::mathfunc::max {*}[dict values $groups]] \
            $target $added [$master getName]]
        if {$added == 0 && $master eq $fine} {
            break
        }
        # The next measurement sees the cells where they will stay. Stacked at one point, a
        # gate's delay cells were legalised up to 70 um apart after the balancing in trial R21c,
        # and its sinks came 0.27 ns late.
        if {$added > 0} {
            set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
                -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
            detailed_placement
        }
    }
    estimate_parasitics -placement
}

# Tree builder
# The flow's own settings are repeated, since IHP's fanout limit of 8 binds the leaves. The long
# wire from the port to the first trunk buffer crosses the south margin, where no row lies, so
# -repair_clock_nets is left out. Its only repair was a repeater on that wire, and a cell then
# moved 708.6 um in the detailed placement.
lappend tree_nets [[[$block findBTerm tck] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] -sink_clustering_enable \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)]
utl::info FLW 933 "Clock trees on [llength $tree_nets] nets below the trunk."

# Tree buffers over the fanout limit
# The tree builder leaves out a level's buffers where its branches are short, and the root of
# u_ch1_replay.hold_clk then drove 16 buffers (trial R40d). Such a buffer's loads are split along
# their wider spread among new tree buffers, each at the centre of its share.
proc split_clock_fanout {limit} {
    global block
    set added 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm X] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [centre [$iterm getBBox]] x y
                lappend loads [list $x $y $iterm]
            }
        }
        if {[llength $loads] <= $limit} {
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -real -index $axis $loads]
        set parts [expr {([llength $loads] + $limit - 1) / $limit}]
        set size [expr {([llength $loads] + $parts - 1) / $parts}]
        for {set part 0} {$part < $parts} {incr part} {
            set share [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 0}]] / [llength $share]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $share {lindex $load 1}]] / [llength $share]}]
            set name clk_split_[incr ::clock_splits]
            set output [clock_net $name]
            place_buffer $name $x $y $net $output
            move_sinks [lmap load $share {lindex $load 2}] $output
            incr added
        }
        utl::info FLW 925 "[$inst getName]: [llength $loads] loads split among $parts buffers."
    }
    if {$added > 0} {
        set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
            -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
        detailed_placement
    }
}

# The groups can be measured only once their trees are built, so the balancing follows the flow's
# own call of the tree builder
if {[info commands lzmf_clock_tree_synthesis] eq ""} {
    rename clock_tree_synthesis lzmf_clock_tree_synthesis
    proc clock_tree_synthesis {args} {
        lzmf_clock_tree_synthesis {*}$args
        split_clock_fanout 8
        balance_clock_groups
    }
}
