# Floorplan and scan targets of a placed level, against its database and flow settings

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]

# Targets of the specification
set utilisation_target 52.0
set channel_limit 40.0
set pin_clearance 6.0
set chain_spread 5.0
set routing_layer [dict get {lzmf_engine Metal5 lzmf_top TopMetal1} $level]
set supply_layer [dict get {lzmf_engine TopMetal1 lzmf_top TopMetal2} $level]
set chains [dict get {lzmf_engine 7 lzmf_top 30} $level]

# Flow settings: literal assignments in the level's configuration and the shared one
proc setting {name} {
    foreach file [list flow/$::level/config.mk flow/common.mk] {
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {[regexp -line "^export $name\\s*\\??=\\s*(\\S+)\\s*$" $text -> value]} {
            return $value
        }
    }
    return ""
}

set failures 0
proc result {name ok detail} {
    global failures
    puts [format "FLOORPLAN %-20s %s  %s" $name [expr {$ok ? "PASS" : "FAIL"}] $detail]
    if {!$ok} {
        incr failures
    }
}
proc um {value} {
    return [expr {$value / $::dbu}]
}
proc inside {box x0 y0 x1 y1} {
    return [expr {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1}]
}

# Instances by kind
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL} && ![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
    }
}
proc find_macro {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return ""
}

# Stage: routed once any signal net has wires
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Utilisation: cell area over the core less the macros. Tree and repair add up to a fifth
# after placement, so a placed level may lie that far below the target.
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilisation [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
set low [expr {$routed ? $utilisation_target - 1.0 : $utilisation_target / 1.2}]
set high [expr {$utilisation_target + ($routed ? 1.0 : 2.0)}]
set detail [format "%.1f%% (cells %.0f um2, free core %.0f um2; %s window %.1f to %.1f)" $utilisation \
    $cell_area [expr {$core_area - $macro_area}] [expr {$routed ? "routed" : "placed"}] $low $high]
if {$level eq "lzmf_engine"} {
    result utilisation [expr {$utilisation >= $low && $utilisation <= $high}] $detail
} else {
    puts "FLOORPLAN utilisation         INFO  $detail; the target binds the partitions"
}

# Macro placement
set problems {}
proc expect {inst orientation edge} {
    global core problems
    if {$inst eq ""} {
        lappend problems "missing macro"
        return
    }
    set name [$inst getName]
    if {[$inst getOrient] ne $orientation} {
        lappend problems "$name [$inst getOrient], not $orientation"
    }
    set box [$inst getBBox]
    if {$edge eq "south" && [$box yMin] != [$core yMin]} {
        lappend problems "$name not on the south edge of the core"
    }
    if {$edge eq "north" && [$box yMax] != [$core yMax]} {
        lappend problems "$name not on the north edge of the core"
    }
}
if {$level eq "lzmf_engine"} {
    set link0 [find_macro *u_link0*u_macro]
    set link1 [find_macro *u_link1*u_macro]
    set heads [find_macro *u_heads*u_macro]
    set history [find_macro *u_history*u_macro]
    expect $link0 MX south
    expect $link1 MX south
    expect $heads R0 north
    expect $history R0 north
    if {[llength $problems] == 0} {
        if {[[$link1 getBBox] xMin] < [[$link0 getBBox] xMax]} {
            lappend problems "u_link1 not east of u_link0"
        }
        if {[[$history getBBox] xMin] < [[$heads getBBox] xMax]} {
            lappend problems "history not east of heads"
        }
    }
} else {
    expect [find_macro u_ch0_primary] R0 ""
    expect [find_macro u_ch1_primary] MY ""
    expect [find_macro u_ch1_checker] R0 south
    expect [find_macro u_ch0_checker] MY south
    expect [find_macro *u_ch0_buffer*u_macro] R0 north
    expect [find_macro *u_ch1_buffer*u_macro] MY north
}
result macros [expr {[llength $problems] == 0}] "[llength $macros] macros [join $problems {; }]"

# Channels between the engines, and the engine array: each primary diagonally opposite its checker
if {$level eq "lzmf_top"} {
    set nw [[find_macro u_ch0_primary] getBBox]
    set ne [[find_macro u_ch1_primary] getBBox]
    set sw [[find_macro u_ch1_checker] getBBox]
    set se [[find_macro u_ch0_checker] getBBox]
    set column_gap [um [expr {[$ne xMin] - [$nw xMax]}]]
    set row_gap [um [expr {[$nw yMin] - [$sw yMax]}]]
    set placed [expr {[$nw xMin] == [$sw xMin] && [$ne xMin] == [$se xMin] && [$nw yMin] == [$ne yMin] && [$sw yMin] == [$se yMin]}]
    set ok [expr {$placed && $column_gap > 0 && $column_gap <= $channel_limit && $row_gap > 0 && $row_gap <= $channel_limit}]
    result channels $ok [format "%.2f um between columns, %.2f um between rows, limit %.0f" $column_gap $row_gap $channel_limit]
    set ratio [expr {[um [$die dx]] / [um [$die dy]]}]
    result aspect [expr {$ratio >= 1.3 && $ratio <= 1.5}] [format "%.2f to 1" $ratio]

    # TopMetal2 over the horizontal channel: exactly one 20 um strap of each rail, 5 to 15 um of it
    # over the channel. With one rail off the channel the grid generator adds a narrow strap of
    # its own there, which broke TM2.bR in runs R13 and R14.
    set channel_y0 [$sw yMax]
    set channel_y1 [$nw yMin]
    set strap_problems {}
    set overlaps {}
    foreach rail {VSS VDD} {
        set found {}
        set net [$block findNet $rail]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getDX] < [$box getDY]} continue
                    set overlap [um [expr {min([$box yMax], $channel_y1) - max([$box yMin], $channel_y0)}]]
                    if {$overlap > 0} {
                        lappend found [list [um [$box getDY]] $overlap]
                    }
                }
            }
        }
        set shapes [lsort -unique $found]
        lappend overlaps [format "%s %s" $rail [join [lmap shape $shapes {format "%.2f um wide over %.2f um" {*}$shape}] ", "]]
        if {[llength $shapes] != 1} {
            lappend strap_problems "$rail: [llength $shapes] straps"
        } else {
            lassign [lindex $shapes 0] width overlap
            if {abs($width - 20.0) > 0.01 || $overlap < 5.0 || $overlap > 15.0} {
                lappend strap_problems "$rail off"
            }
        }
    }
    result channel_straps [expr {[llength $strap_problems] == 0}] "[join $overlaps {; }] [join $strap_problems {, }]"
}

# Keep-outs: a hard blockage over each SRAM's pin-edge clearance, and once the cells are
# legalized, no cell centre inside a clearance or a blockage
set zones {}
set clearance [expr {int($pin_clearance * $dbu)}]
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "lzmf_engine"} continue
    # Pins lie on the macro's south edge in R0 and MY, and on its north edge when mirrored in X
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MY}} {
        set zone [list [$box xMin] [expr {[$box yMin] - $clearance}] [$box xMax] [$box yMin]]
    } else {
        set zone [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $clearance}]]
    }
    lappend zones [$inst getName] $zone
}
set blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set uncovered {}
foreach {owner zone} $zones {
    lassign $zone zx0 zy0 zx1 zy1
    set covered 0
    foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$bx0 <= $zx0 && $by0 <= $zy0 && $bx1 >= $zx1 && $by1 >= $zy1} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend uncovered $owner
    }
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set legal 1
foreach inst $cells {
    if {([lindex [$inst getOrigin] 0] - [$core xMin]) % $site_width} {
        set legal 0
        break
    }
}
set intruders {}
if {$legal} {
    foreach blockage $blockages {
        lappend zones blockage $blockage
    }
    foreach inst $cells {
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach {owner zone} $zones {
            lassign $zone zx0 zy0 zx1 zy1
            if {$x > $zx0 && $x < $zx1 && $y > $zy0 && $y < $zy1} {
                lappend intruders "[$inst getName] in $owner"
                break
            }
        }
    }
}
set detail "[llength $uncovered] clearances without a blockage [lrange $uncovered 0 3], "
append detail [expr {$legal ? "[llength $intruders] cells inside [lrange $intruders 0 3]" : "cells not legalized yet"}]
result keep_outs [expr {[llength $uncovered] == 0 && [llength $intruders] == 0}] $detail

# Pin sides
set misplaced {}
set x0 [$die xMin]
set y0 [$die yMin]
set x1 [$die xMax]
set y1 [$die yMax]
proc side {box} {
    global x0 y0 x1 y1
    if {[$box yMax] == $y1} { return north }
    if {[$box yMin] == $y0} { return south }
    if {[$box xMin] == $x0} { return west }
    if {[$box xMax] == $x1} { return east }
    return inside
}
if {$level eq "lzmf_engine"} {
    set open_east [[find_macro *u_history*u_macro] getBBox]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set name [$bterm getName]
                if {$name eq "clk"} {
                    set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - ($y0 + $y1) / 2.0}]
                    if {[side $box] ne "east" || abs($middle) > 0.05 * ($y1 - $y0)} {
                        lappend misplaced "clk [side $box]"
                    }
                } elseif {[side $box] ne "north" || [$box xMin] < [$open_east xMax]} {
                    lappend misplaced "$name [side $box]"
                }
            }
        }
    }
} else {
    set band_bottom [[find_macro u_ch0_primary] getBBox]
    set band_bottom [$band_bottom yMax]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set name [$bterm getName]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set where [side $box]
                set ok 0
                if {[regexp {^in[01]_} $name]} {
                    set ok [expr {$where eq "west" && [$box yMin] >= $band_bottom}]
                } elseif {[regexp {^tok[01]_} $name]} {
                    set ok [expr {$where eq "east" && [$box yMin] >= $band_bottom}]
                } elseif {$name in {clk rst_n}} {
                    set ok [expr {$where eq "west" && [$box yMax] <= $y0 + 0.1 * ($y1 - $y0)}]
                } else {
                    set ok [expr {$where eq "north"}]
                }
                if {!$ok} {
                    lappend misplaced "$name $where"
                }
            }
        }
    }
    set taps {}
    foreach name {VDD VSS} {
        set bterm [$block findBTerm $name]
        set count 0
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMax] < [$core yMin]} {
                        incr count
                    }
                }
            }
        }
        if {$count != 5} {
            lappend taps "$name $count"
        }
    }
    result supply_taps [expr {[llength $taps] == 0}] "five TopMetal2 taps a rail on the south side [join $taps {, }]"
}
result pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] misplaced [lrange $misplaced 0 5]"

# Pins against the base digest of a metal-only change: every base pin kept at its layer and box,
# and any added pin on the north edge, at a free track of the base's north pins
if {$level eq "lzmf_top" && [info exists ::env(CHECK_BASE_DIGEST)]} {
    set digest $::env(CHECK_BASE_DIGEST)
    set base [dict create]
    set base_total 0
    set problems {}
    if {[catch {open $digest} handle]} {
        lappend problems "digest '$digest' unreadable"
    } else {
        while {[gets $handle line] >= 0} {
            set fields [regexp -all -inline {\S+} $line]
            if {[lindex $fields 0] ne "pin"} continue
            if {[llength $fields] != 7 || [llength [lsearch -all -not -regexp [lrange $fields 3 6] {^-?\d+$}]]} {
                lappend problems "unread digest line '$line'"
                continue
            }
            dict incr base [join [lrange $fields 1 6]]
            incr base_total
        }
        close $handle
        if {$base_total == 0 && [llength $problems] == 0} {
            lappend problems "no pin line in '$digest'"
        }
    }

    if {[llength $problems]} {
        result base_pins 0 [join [lrange $problems 0 3] {; }]
    } else {
        set present [dict create]
        foreach bterm [$block getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    dict incr present "[$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
                }
            }
        }
        set lost {}
        set lost_count 0
        dict for {pin count} $base {
            set found [expr {[dict exists $present $pin] ? [dict get $present $pin] : 0}]
            if {$found < $count} {
                lappend lost $pin
                incr lost_count [expr {$count - $found}]
            }
        }
        set base_names [lsort -unique [lmap pin [dict keys $base] {lindex [split $pin] 0}]]
        set moved {}
        set added {}
        dict for {pin count} $present {
            set known [expr {[dict exists $base $pin] ? [dict get $base $pin] : 0}]
            if {$count <= $known} continue
            if {[lindex [split $pin] 0] in $base_names} {
                lappend moved $pin
            } else {
                lappend added $pin
            }
        }

        # The base's north pins give the layer, width, depth and track grid for an added pin
        set north {}
        dict for {pin count} $base {
            if {[lindex [split $pin] 5] == [$die yMax]} {
                lappend north [split $pin]
            }
        }
        set shapes [lsort -unique [lmap pin $north {list [lindex $pin 1] [expr {[lindex $pin 4] - [lindex $pin 2]}] [expr {[lindex $pin 5] - [lindex $pin 3]}]}]]
        set tracks [lsort -integer -unique [lmap pin $north {lindex $pin 2}]]
        set pitch 0
        foreach left [lrange $tracks 0 end-1] right [lrange $tracks 1 end] {
            if {$pitch == 0 || $right - $left < $pitch} {
                set pitch [expr {$right - $left}]
            }
        }
        set new_pins {}
        foreach pin $added {
            lassign [split $pin] name layer px0 py0 px1 py1
            set where [format "%s %s x %.3f um" $name $layer [um [expr {($px0 + $px1) / 2.0}]]]
            lappend new_pins $where
            if {[llength $shapes] != 1 || $pitch == 0} {
                lappend problems "$where: [llength $north] base north pins in [llength $shapes] shapes give no grid"
                continue
            }
            lassign [lindex $shapes 0] north_layer width depth
            if {$py1 != [$die yMax] || $layer ne $north_layer || $px1 - $px0 != $width || $py1 - $py0 != $depth} {
                lappend problems [format "%s not a %s north pin %.2f by %.2f um" $where $north_layer [um $width] [um $depth]]
            } elseif {($px0 - [lindex $tracks 0]) % $pitch != 0} {
                lappend problems [format "%s off the %.2f um north grid" $where [um $pitch]]
            } elseif {$px0 in $tracks} {
                lappend problems "$where on a base pin's track"
            }
        }
        set detail "$base_total base pins, [expr {$base_total - $lost_count}] in place, $lost_count lost [join [lrange $lost 0 2] {, }], "
        append detail "[llength $moved] moved [join [lrange $moved 0 2] {, }], [llength $added] new"
        if {[llength $new_pins]} {
            append detail " ([join [lrange $new_pins 0 7] {, }])"
        }
        if {[llength $problems]} {
            append detail "; [join [lrange $problems 0 3] {; }]"
        }
        result base_pins [expr {[llength $problems] == 0 && $lost_count == 0 && [llength $moved] == 0}] $detail
    }
}

# Routing layers: the flow's setting, every signal pin, and the supply's top layer. Routed signal
# wires above the limit are judged by sign-off's routing check; walking them here took over half
# an hour on a routed engine.
set tech [ord::get_db_tech]
set limit [[$tech findLayer $routing_layer] getRoutingLevel]
set setting [setting MAX_ROUTING_LAYER]
set above {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $limit} {
                lappend above [$bterm getName]
            }
        }
    }
}
set supply_top ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {$supply_top eq "" || [$layer getRoutingLevel] > [$supply_top getRoutingLevel]} {
                set supply_top $layer
            }
        }
    }
}
set supply_name [expr {$supply_top eq "" ? "none" : [$supply_top getName]}]
set ok [expr {$setting eq $routing_layer && [llength $above] == 0 && $supply_name eq $supply_layer}]
result routing_layers $ok "signals to $setting (target $routing_layer), [llength $above] above it, supply to $supply_name (target $supply_layer)"

# Scan: every flop but the excluded ones and the unused spares a scan flop, and the chain count
# as set. A spare that a change has wired in counts as a scan flop and must be on a chain.
source scripts/scan_chains.tcl

# A spare cell stays off the chains only while it is unused, with every output open (no net, or
# a net without another pin). Once a change wires one in, it is checked like any other cell.
proc unused_spare {inst} {
    if {![string match spare_* [$inst getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 0
        }
    }
    return 1
}

set excluded [setting SCAN_EXCLUDE]
set plain {}
set scan_flops {}
set spare_flops 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[unused_spare $inst]} {
        incr spare_flops [regexp {^sg13g2_s?df} $master]
    } elseif {[regexp {^sg13g2_sdf} $master]} {
        lappend scan_flops $inst
    } elseif {[regexp {^sg13g2_df} $master] && ($excluded eq "" || ![string match $excluded [$inst getName]])} {
        lappend plain [$inst getName]
    }
}
result scan_flops [expr {[llength $plain] == 0}] "[llength $scan_flops] scan flops, [llength $plain] plain [lrange $plain 0 3], $spare_flops spare flops left off the chains"
result scan_chains [expr {[setting SCAN_CHAINS] == $chains}] "SCAN_CHAINS [setting SCAN_CHAINS], target $chains"

# Chains, traced from each scan_in port. The top reads the partition's own chain file.
set block_chains [dict create]
if {$level eq "lzmf_top"} {
    set block_file build/flow/lzmf_engine/chains.txt
    if {[info exists ::env(CHECK_BLOCK_CHAINS)]} {
        set block_file $::env(CHECK_BLOCK_CHAINS)
    }
    if {[file exists $block_file]} {
        set block_chains [scan_chains::read_file $block_file]
    }
}
set traced [scan_chains::trace_all $block $block_chains]
set broken {}
set lengths {}
set seen [dict create]
set crossings 0
set unlatched {}
set bad_ends {}
foreach chain $traced {
    set port_in [dict get $chain in]
    lappend broken {*}[dict get $chain errors]
    if {[dict get $chain out] ne "" && [dict get $chain out] ne [string map {scan_in scan_out} $port_in]} {
        lappend broken "$port_in ends at [dict get $chain out]"
    }
    lappend lengths [dict get $chain length]

    # A change of clock branch, or a step into or out of a block, needs exactly one lockup latch,
    # clocked by the launching side, and a synchronizer's first stage must not feed one
    set previous ""
    set latches {}
    foreach item [concat [dict get $chain items] {{port {} {} 0}}] {
        lassign $item kind name root
        if {$kind in {latch port} && [lindex $previous 0] eq "flop" && [scan_chains::first_stage [$block findInst [lindex $previous 1]]]} {
            lappend bad_ends "[lindex $previous 1] before a [expr {$kind eq "port" ? "scan_out port" : "latch"}]"
        }
        if {$kind eq "latch"} {
            lappend latches $item
            continue
        }
        if {$kind ne "port" && $previous ne ""} {
            lassign $previous previous_kind previous_name previous_root
            if {$previous_kind eq "block" || $kind eq "block" || $previous_root ne $root} {
                incr crossings
                if {[llength $latches] != 1 || [lindex $latches 0 2] ne $previous_root} {
                    lappend unlatched "$previous_name to $name"
                }
            }
        }
        set previous $item
        set latches {}
    }
    foreach item [dict get $chain items] {
        if {[lindex $item 0] eq "flop"} {
            dict incr seen [lindex $item 1]
        }
    }
}
set ok [expr {[llength $traced] == $chains && [llength $broken] == 0}]
result chains $ok "[llength $traced] chains, target $chains [lrange $broken 0 3]"

set lengths [expr {[llength $lengths] ? $lengths : {0}}]
set mean [expr {[tcl::mathop::+ {*}$lengths] / double([llength $lengths])}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set over [expr {$mean > 0 ? 100.0 * ($longest - $mean) / $mean : 100.0}]
set ok [expr {$mean > 0 && $over <= $chain_spread}]
if {$level eq "lzmf_engine"} {
    set ok [expr {$ok && $longest - $shortest <= 1}]
}
result chain_lengths $ok [format "longest %d, shortest %d, mean %.1f, %.2f%% over" $longest $shortest $mean $over]

set missing {}
foreach inst $scan_flops {
    if {![dict exists $seen [$inst getName]]} {
        lappend missing [$inst getName]
    }
}
set repeated [lmap {name count} $seen {expr {$count > 1 ? $name : [continue]}}]
result chain_flops [expr {[llength $missing] == 0 && [llength $repeated] == 0}] \
    "[dict size $seen] of [llength $scan_flops] scan flops on a chain, [llength $missing] on none [lrange $missing 0 2], [llength $repeated] on two [lrange $repeated 0 2]"
result lockup_latches [expr {[llength $unlatched] == 0}] "$crossings crossings, [llength $unlatched] without one latch of the launching clock [lrange $unlatched 0 2]"
result chain_ends [expr {[llength $bad_ends] == 0}] "[llength $bad_ends] first stages [lrange $bad_ends 0 2]"

if {$failures} {
    exit 1
}
