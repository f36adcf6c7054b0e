# Scan chains in placement order, stitched once the global placement is done
#
# A partition's scan ports sit together on its north edge, so each of its chains runs out from
# there in one lane of flops and back in the next. At the top each partition chain continues
# from its scan_out pin through the top flops nearest to it, and the two top-only chains go out
# from their own ports and back. Lockup latches go wherever a chain passes from one clock branch
# to another. The hook also joins new cells to the supply nets.

source $::env(LZMF_ROOT)/scripts/scan_chains.tcl

namespace eval scan_stitch {}

proc scan_stitch::centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Degrees around the anchor, clockwise from south through west
proc scan_stitch::angle {point anchor} {
    lassign $point x y
    lassign $anchor ax ay
    set degrees [expr {atan2($ax - $x, $ay - $y) * 180.0 / acos(-1)}]
    return [expr {fmod($degrees + 360.0, 360.0)}]
}

proc scan_stitch::mean {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ 0.0 {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc scan_stitch::distance {point anchor} {
    lassign $point x y
    lassign $anchor ax ay
    return [expr {hypot($x - $ax, $y - $ay)}]
}

# Flops ({inst angle distance}) in rings of the given width, each ring swept the other way
proc scan_stitch::serpentine {entries width outward} {
    set rings [dict create]
    foreach entry $entries {
        lassign $entry inst angle distance
        dict lappend rings [expr {int($distance / $width)}] [list $inst $angle]
    }
    set order [lsort -integer [dict keys $rings]]
    if {!$outward} {
        set order [lreverse $order]
    }
    set result {}
    set reverse 0
    foreach ring $order {
        set sorted [lsort -real -index 1 [dict get $rings $ring]]
        if {$reverse} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend result [lindex $entry 0]
        }
        set reverse [expr {!$reverse}]
    }
    return $result
}

# Flops around a point ({inst angle distance x y}), sorted clockwise from the middle of the
# widest empty direction. Returns the start angle and the sorted list.
proc scan_stitch::sweep {insts anchor} {
    set entries {}
    foreach inst $insts {
        set point [scan_stitch::centre [$inst getBBox]]
        lappend entries [list $inst [scan_stitch::angle $point $anchor] [scan_stitch::distance $point $anchor] {*}$point]
    }
    set angles [lsort -real [lmap entry $entries {lindex $entry 1}]]
    set start 0.0
    set widest 0.0
    for {set index 0} {$index < [llength $angles]} {incr index} {
        set this [lindex $angles $index]
        set next [expr {$index + 1 < [llength $angles] ? [lindex $angles [expr {$index + 1}]] : [lindex $angles 0] + 360.0}]
        if {$next - $this > $widest} {
            set widest [expr {$next - $this}]
            set start [expr {$this + $widest / 2.0}]
        }
    }
    set entries [lmap entry $entries {lreplace $entry 1 1 [expr {fmod([lindex $entry 1] - $start + 720.0, 360.0)}]}]
    return [list $start [lsort -real -index 1 $entries]]
}

# Flops that synthesis built with an asynchronous reset, by the cell name it gave them. A
# synchronous reset ($_SDFF*_) is only a condition on the data input, on any signal, and clears
# nothing while the resets are asserted.
proc scan_stitch::has_reset {inst} {
    return [regexp {\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP])_$} [$inst getName]]
}

# A synchronizer's first stage must not be the last flop before a latch or a scan_out port. Where
# chains end on the level's scan_out ports (SCAN_END_RESET), the last flop must also have an
# asynchronous reset, because in functional mode the port shows it, and one without leaves the
# port unknown after reset (make four-state-netlist).
set ::scan_stitch::end_reset [expr {[info exists ::env(SCAN_END_RESET)] && $::env(SCAN_END_RESET)}]

proc scan_stitch::settle_end {flops} {
    foreach need_reset [expr {$::scan_stitch::end_reset ? {1 0} : {0}}] {
        for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
            set inst [lindex $flops $index]
            if {![scan_chains::first_stage $inst] && (!$need_reset || [scan_stitch::has_reset $inst])} {
                set last [lindex $flops end]
                lset flops end $inst
                lset flops $index $last
                return $flops
            }
        }
    }
    if {[llength $flops] > 0} {
        utl::error FLW 910 "scan: every flop of a run is a first stage: [[lindex $flops 0] getName]"
    }
    return $flops
}

proc scan_stitch::output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $q connect $net
    }
    return [$q getNet]
}

# The flow buffers every port before the global placement, and repair may add more buffers
# toward an output. A scan input is reached behind its buffer, and a scan output at the first
# of the buffers in front of it, which then carry the chain's last bit to the port.
proc scan_stitch::inside_input {bterm} {
    set net [$bterm getNet]
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {$iterm getIoType}] OUTPUT]
    if {[llength [$net getITerms]] == 1 && [llength $loads] == 1} {
        set inst [[lindex [$net getITerms] 0] getInst]
        if {[scan_chains::through_pin $inst] ne ""} {
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "OUTPUT"} {
                    return [$iterm getNet]
                }
            }
        }
    }
    return $net
}

proc scan_stitch::inside_output {bterm} {
    set sink $bterm
    set net [$bterm getNet]
    while {1} {
        set driver [scan_chains::driver $net]
        if {$driver eq "" || [llength [$net getITerms]] + [llength [$net getBTerms]] != 2} break
        set input [scan_chains::through_pin [$driver getInst]]
        if {$input eq "" || [$input getNet] eq "NULL" || [llength [[$input getNet] getBTerms]] > 0} break
        set sink $input
        set net [$input getNet]
    }
    return $sink
}

# A point just outside a box, across its nearest edge
proc scan_stitch::outside {point box margin} {
    lassign $point x y
    set edges [list [list [expr {$x - [$box xMin]}] [list [expr {[$box xMin] - $margin}] $y]] \
        [list [expr {[$box xMax] - $x}] [list [expr {[$box xMax] + $margin}] $y]] \
        [list [expr {$y - [$box yMin]}] [list $x [expr {[$box yMin] - $margin}]]] \
        [list [expr {[$box yMax] - $y}] [list $x [expr {[$box yMax] + $margin}]]]]
    return [lindex [lsort -real -index 0 $edges] 0 1]
}

# Lockup latch, transparent while its clock is low, so that the next flop sees the bit half a
# period after the launching edge. RESET_B is tied high by a tie cell of its own.
proc scan_stitch::lockup {name data_net clock_net location} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set latch [odb::dbInst_create $block [$db findMaster sg13g2_dllrq_1] $name]
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${name}_tie]
    foreach inst [list $latch $tie] {
        $inst setLocation {*}[lmap value $location {expr {int($value)}}]
        $inst setPlacementStatus PLACED
    }
    set reset_net [odb::dbNet_create $block ${name}_reset_n]
    [$tie findITerm L_HI] connect $reset_net
    [$latch findITerm RESET_B] connect $reset_net
    [$latch findITerm D] connect $data_net
    [$latch findITerm GATE_N] connect $clock_net
    set q_net [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $q_net
    return $q_net
}

set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

# Scan flops and the enable
set flops {}
foreach inst [$block getInsts] {
    if {[scan_chains::is_scan_flop $inst] && ![scan_chains::is_spare $inst]
        && ($exclude eq "" || ![string match $exclude [$inst getName]])} {
        lappend flops $inst
    }
}
set enable_net [scan_stitch::inside_input [$block findBTerm scan_en]]
foreach inst $flops {
    [$inst findITerm SCE] connect $enable_net
}

# Chains: a scan_out port driven by a block's scan_out pin continues that block's chain
set block_chains [dict create]
if {[info exists ::env(SCAN_BLOCK_CHAINS)] && [file exists $::env(SCAN_BLOCK_CHAINS)]} {
    set block_chains [scan_chains::read_file $::env(SCAN_BLOCK_CHAINS)]
}
set sources {}
set sinks {}
set from_block {}
set bases {}
set free {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port_out [$block findBTerm "scan_out\[$chain\]"]
    set port_in [$block findBTerm "scan_in\[$chain\]"]
    if {$port_out eq "NULL" || $port_in eq "NULL"} {
        utl::error FLW 911 "scan: no port scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set sink [scan_stitch::inside_output $port_out]
    set driver [scan_chains::driver [$sink getNet]]
    lappend sinks $sink
    if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
        set pin [[$driver getMTerm] getName]
        set base -1
        dict for {pin_in entry} $block_chains {
            if {[lindex $entry 0] eq $pin} {
                set base [llength [lsearch -all -not -index 1 -regexp [lindex $entry 1] lockup]]
            }
        }
        if {$base < 0} {
            utl::error FLW 912 "scan: no chain for [[$driver getInst] getName]/$pin in SCAN_BLOCK_CHAINS"
        }
        lappend sources $driver
        lappend from_block 1
        lappend bases $base
    } else {
        lappend sources $port_in
        lappend from_block 0
        lappend bases 0
        lappend free $chain
    }
}

# Clock branches. The main one is the partitions' clock, or the most common one without them.
set roots [dict create]
foreach inst $flops {
    dict lappend roots [scan_chains::root_of $inst] $inst
}
set main_root ""
foreach source $sources inside $from_block {
    if {$inside} {
        set main_root [scan_chains::root_of [$source getInst]]
    }
}
if {$main_root eq ""} {
    foreach root [dict keys $roots] {
        if {$main_root eq "" || [llength [dict get $roots $root]] > [llength [dict get $roots $main_root]]} {
            set main_root $root
        }
    }
}
set main_flops [expr {[dict exists $roots $main_root] ? [dict get $roots $main_root] : {}}]
set side_groups [dict remove $roots $main_root]

# Lengths: top flops fill the shortest chains first, so all end within one flop of each other
set total [llength $flops]
set level 0
while {1} {
    set need 0
    foreach base $bases {
        incr need [expr {max(0, $level + 1 - $base)}]
    }
    if {$need > $total} break
    incr level
}
set segments [lmap base $bases {expr {max(0, $level - $base)}}]
set rest [expr {$total - [tcl::mathop::+ {*}$segments]}]
for {set chain 0} {$chain < $chain_count && $rest > 0} {incr chain} {
    if {[lindex $bases $chain] <= $level} {
        lset segments $chain [expr {[lindex $segments $chain] + 1}]
        incr rest -1
    }
}

# Flops on other clock branches go at the head of the first chain of this level's own, each
# branch behind a latch of its own, so that no other chain crosses a branch
set host ""
set side_count 0
if {[dict size $side_groups] > 0} {
    if {[llength $free] == 0} {
        utl::error FLW 913 "scan: flops on another clock branch and no chain of this level's own"
    }
    set host [lindex $free 0]
    dict for {root group} $side_groups {
        incr side_count [llength $group]
    }
    if {$side_count >= [lindex $segments $host]} {
        utl::error FLW 914 "scan: $side_count flops on other clock branches, more than chain $host takes"
    }
    lset segments $host [expr {[lindex $segments $host] - $side_count}]
}

# Where the chains start: a partition's scan_out pin, or the level's own scan_in port. The
# ports are placed by now.
set starts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [lindex $sources $chain]
    if {[lindex $from_block $chain]} {
        lappend starts [scan_stitch::centre [$source getBBox]]
    } else {
        set pins [$source getBPins]
        if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
            utl::error FLW 915 "scan: [$source getName] is not placed yet"
        }
        lappend starts [scan_stitch::centre [[lindex $pins 0] getBBox]]
    }
}

# Ring width: twice the mean spacing of the flops
set xs {}
set ys {}
foreach inst $main_flops {
    lassign [scan_stitch::centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
}
set spread [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
set width [expr {max(1.0, 2.0 * sqrt($spread / max(1, [llength $main_flops])))}]

# Groups of chains that start together: each partition's chains, and the chains from this
# level's own scan_in ports. Every group takes the flops nearest to its start, flop by flop in
# order of distance to the nearest group that still has room.
set groups [dict create]
foreach chain [lsearch -all $from_block 1] {
    dict lappend groups [[[lindex $sources $chain] getInst] getName] $chain
}
foreach chain $free {
    dict lappend groups ports $chain
}
set pairs {}
dict for {name chains} $groups {
    set centre [scan_stitch::mean [lmap chain $chains {lindex $starts $chain}]]
    dict set centres $name $centre
    dict set room $name [tcl::mathop::+ 0 {*}[lmap chain $chains {lindex $segments $chain}]]
    foreach inst $main_flops {
        lappend pairs [list [scan_stitch::distance [scan_stitch::centre [$inst getBBox]] $centre] $inst $name]
    }
}
array set taken {}
set members [dict create]
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance inst name
    if {[info exists taken($inst)] || [dict get $room $name] == 0} continue
    set taken($inst) 1
    dict lappend members $name $inst
    dict incr room $name -1
}

set runs [dict create]
dict for {name chains} $groups {
    set centre [dict get $centres $name]
    lassign [scan_stitch::sweep [expr {[dict exists $members $name] ? [dict get $members $name] : {}}] $centre] \
        group_start group_entries

    if {$name eq "ports"} {
        # Chains from scan_in ports come back to the scan_out ports beside them. A flop's place
        # across its ring is its angle over the ring's angular extent, and each chain takes the
        # same share of every ring on the way out and the next share on the way back, so that
        # it reaches the far end without a jump.
        set rings [dict create]
        foreach entry $group_entries {
            dict lappend rings [expr {int([lindex $entry 2] / $width)}] $entry
        }
        set ranked {}
        dict for {ring ring_entries} $rings {
            set low [tcl::mathfunc::min {*}[lmap entry $ring_entries {lindex $entry 1}]]
            set high [tcl::mathfunc::max {*}[lmap entry $ring_entries {lindex $entry 1}]]
            foreach entry $ring_entries {
                lappend ranked [list {*}$entry [expr {([lindex $entry 1] - $low + 1e-3) / ($high - $low + 2e-3)}]]
            }
        }
        set ranked [lsort -real -index 5 $ranked]
        set first 0
        foreach chain $chains {
            set count [lindex $segments $chain]
            set half [expr {($count + 1) / 2}]
            set out [lrange $ranked $first [expr {$first + $half - 1}]]
            set back [lrange $ranked [expr {$first + $half}] [expr {$first + $count - 1}]]
            dict set runs $chain [concat [scan_stitch::serpentine $out $width 1] [scan_stitch::serpentine $back $width 0]]
            incr first $count
        }
        continue
    }

    # A partition's chains go outward from its pins, one wedge a chain in the order of the pins
    set keyed {}
    foreach chain $chains {
        set pin [lindex $starts $chain]
        set angle [expr {fmod([scan_stitch::angle $pin $centre] - $group_start + 720.0, 360.0)}]
        set distance [scan_stitch::distance $pin $centre]
        lappend keyed [list $chain [expr {$angle < 180.0 ? -$distance : $distance}]]
    }
    set first 0
    foreach entry [lsort -real -index 1 $keyed] {
        set chain [lindex $entry 0]
        set count [lindex $segments $chain]
        dict set runs $chain [scan_stitch::serpentine [lrange $group_entries $first [expr {$first + $count - 1}]] $width 1]
        incr first $count
    }
}
foreach chain [dict keys $runs] {
    dict set runs $chain [scan_stitch::settle_end [dict get $runs $chain]]
}

# A run that has no flop with a reset to end on takes one from another run of its group
dict for {name chains} $groups {
    foreach chain $chains {
        set run [dict get $runs $chain]
        if {!$::scan_stitch::end_reset || [llength $run] == 0 || [scan_stitch::has_reset [lindex $run end]]} continue
        foreach other $chains {
            set other_run [dict get $runs $other]
            if {$other == $chain || [llength $other_run] < 2} continue
            for {set index [expr {[llength $other_run] - 2}]} {$index >= 0} {incr index -1} {
                set inst [lindex $other_run $index]
                if {[scan_stitch::has_reset $inst] && ![scan_chains::first_stage $inst]} break
            }
            if {$index < 0} continue
            lset other_run $index [lindex $run end]
            lset run end $inst
            dict set runs $chain $run
            dict set runs $other $other_run
            break
        }
    }
}

# Every chain that ends on a port of this level ends on a flop that a reset clears
if {$::scan_stitch::end_reset} {
    foreach chain [dict keys $runs] {
        set run [dict get $runs $chain]
        if {[llength $run] == 0} {
            utl::error FLW 916 "scan: chain $chain has no flop of this level to end on"
        }
        if {![scan_stitch::has_reset [lindex $run end]]} {
            utl::error FLW 917 "scan: chain $chain ends on [[lindex $run end] getName], which no reset clears"
        }
    }
}

# Stitching
set latches 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [lindex $sources $chain]
    set sink [lindex $sinks $chain]
    set old_net [$sink getNet]
    $sink disconnect
    if {[lindex $from_block $chain]} {
        set net [$source getNet]
        set inst [$source getInst]
        set clock_net [[scan_chains::clock_pin $inst] getNet]
        set location [scan_stitch::outside [scan_stitch::centre [$source getBBox]] [$inst getBBox] 2000]
        set net [scan_stitch::lockup scan_lockup_$chain $net $clock_net $location]
        incr latches
    } else {
        set net [scan_stitch::inside_input $source]
    }
    set side 0
    set top_flops [llength [dict get $runs $chain]]
    if {$chain eq $host} {
        dict for {root group} $side_groups {
            set run [scan_stitch::settle_end [scan_stitch::serpentine [lindex [scan_stitch::sweep $group [lindex $starts $chain]] 1] $width 1]]
            incr top_flops [llength $run]
            foreach inst $run {
                [$inst findITerm SCD] connect $net
                set net [scan_stitch::output_net $inst]
            }
            set last [lindex $run end]
            set net [scan_stitch::lockup scan_lockup_${chain}_[incr side] $net [[$last findITerm CLK] getNet] \
                [scan_stitch::centre [$last getBBox]]]
            incr latches
        }
    }
    foreach inst [dict get $runs $chain] {
        [$inst findITerm SCD] connect $net
        set net [scan_stitch::output_net $inst]
    }
    $sink connect $net

    # The port's old net: the RTL's tie cell, or the scan_in port it was joined to
    if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set loads [lsearch -all -inline -not [lmap iterm [$old_net getITerms] {$iterm getIoType}] OUTPUT]
        if {[llength $loads] == 0} {
            foreach iterm [$old_net getITerms] {
                set inst [$iterm getInst]
                if {[llength [scan_chains::inputs $inst]] == 0 && ![[$inst getMaster] isBlock]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old_net getITerms]] == 0} {
                odb::dbNet_destroy $old_net
            }
        }
    }
    puts [format "scan chain %2d: %4d + %4d flops, %d latches" $chain [lindex $bases $chain] $top_flops \
        [expr {[lindex $from_block $chain] + $side}]]
}
puts "scan: [llength $flops] flops on $chain_count chains, $latches lockup latches, rings of [format %.1f [expr {$width / [$block getDbUnitsPerMicron]}]] um"

# Port buffers. The RTL ties the scan_out ports low and leaves the top-only scan_in ports
# unread, so the flow's port buffering left them bare, and a chain's end flop would meet its
# port directly (sign-off's port buffer check in trial R15d). Each such port gets a buffer at
# its pin.
proc scan_stitch::buffer_port {bterm master} {
    set block [ord::get_db_block]
    set port_net [$bterm getNet]
    set name [string map {[ _ ] {}} [$bterm getName]]
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    set inside [odb::dbNet_create $block [expr {$output ? "${name}_chain" : "${name}_port"}]]
    foreach iterm [$port_net getITerms] {
        $iterm disconnect
        $iterm connect $inside
    }
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect [expr {$output ? $inside : $port_net}]
    [$buffer findITerm X] connect [expr {$output ? $port_net : $inside}]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

set port_buffer [[ord::get_db] findMaster sg13g2_buf_4]
set buffered_out 0
set buffered_in 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set port_net [$bterm getNet]
    set driver [scan_chains::driver $port_net]
    if {$driver eq "" || [llength [$port_net getITerms]] != 1
        || [[[$driver getInst] getMaster] getName] ne [$port_buffer getName]} {
        scan_stitch::buffer_port $bterm $port_buffer
        incr buffered_out
    }

    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {[$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    scan_stitch::buffer_port $bterm $port_buffer
    incr buffered_in
}
puts "scan: $buffered_out scan_out and $buffered_in scan_in ports buffered"

global_connect
