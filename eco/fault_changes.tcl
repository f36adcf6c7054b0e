# Release 1.4 on the routed top of release 1.3: the fault output and IDCODE version 5

# IDCODE version bit 0 from the TIELO of its pair to the TIEHI beside it
eco::move_loads {idcode_version\[0\]} {u_revision.high\[0\]}

# Events as the counters see them
set event_names {
    ch0_divergence ch1_divergence
    ch0_primary_par_err_late ch0_checker_par_err_arrived
    ch1_primary_par_err_late ch1_checker_par_err_arrived
}
set events [lmap name $event_names {eco::net $name}]
set points {}
foreach net $events {
    foreach iterm [eco::loads $net] {
        if {![eco::is_scan_load $iterm]} {
            lappend points [eco::location [$iterm getInst]]
        }
    }
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
                 [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]]
utl::info FLW 801 [format "eco: %d counter loads of the events, centre (%.1f, %.1f) um" [llength $points] {*}$centre]

# Cluster nearest the centre, by its flop
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(.+)_flop_0$} [$inst getName] -> cluster]} {
        lappend clusters [list [eco::span $centre [eco::location $inst]] $cluster]
    }
}
set clusters [lsort -real -index 0 $clusters]
lassign [lindex $clusters 0] cluster_span cluster
foreach entry $clusters {
    utl::info FLW 802 [format "eco: cluster %s %.1f um from the centre" [lindex $entry 1] [lindex $entry 0]]
}
set roles {nor_0 nor_1 nand_0 nand_1 mux_0 inv_0 inv_1 andor_0 buf_0 flop_0}
foreach role $roles {
    set spare($role) [eco::free_spare spare_${cluster}_$role]
}
set flop $spare(flop_0)
set here [eco::location $flop]
set high [eco::net spare_${cluster}_high]

# Scan chain link nearest the flop whose two flops share an ungated clk leaf below the fanout limit
set fanout_limit 8
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} continue
    set link [[eco::pin $inst SCD] getNet]
    set output [eco::driver $link]
    if {$output eq "" || [[$output getMTerm] getName] ne "Q"} continue
    set previous [$output getInst]
    if {[$previous findITerm SCD] eq "NULL"} continue
    set leaf [[eco::pin $inst CLK] getNet]
    if {[[eco::pin $previous CLK] getNet] ne $leaf || [eco::sinks $leaf] >= $fanout_limit} continue
    if {[catch {eco::clock_path $leaf}]} continue
    set span [eco::span $here [eco::location $inst]]
    if {$best eq "" || $span < [lindex $best 0]} {
        set best [list $span $previous $inst $leaf]
    }
}
if {$best eq ""} {
    utl::error FLW 803 "eco: no scan link on an ungated clk leaf below $fanout_limit sinks"
}
lassign $best link_span previous next leaf

# A pair named in a file replaces the choice, to show the trace below stopping on a gated leaf
if {[info exists ::env(ECO_SCAN_LINK_FILE)]} {
    set handle [open $::env(ECO_SCAN_LINK_FILE)]
    lassign [split [string trim [gets $handle]] " "] previous_name next_name
    close $handle
    set previous [eco::inst $previous_name]
    set next [eco::inst $next_name]
    set leaf [[eco::pin $next CLK] getNet]
    set link_span [eco::span $here [eco::location $next]]
}
utl::info FLW 804 [format "eco: flop %s, scan link %s to %s %.1f um away, clk leaf %s with %d sinks" \
    [$flop getName] [$previous getName] [$next getName] $link_span [$leaf getName] [eco::sinks $leaf]]

# The flop's clock must see no gate, mux or other branch between the root and the leaf
if {[[eco::pin $previous CLK] getNet] ne $leaf} {
    utl::error FLW 805 "eco: [$previous getName] and [$next getName] are on different clk leaves"
}
if {[catch {eco::clock_path $leaf} path]} {
    utl::error FLW 806 "eco: clock path of the fault flop stops: $path"
}
utl::info FLW 807 "eco: clk to [$leaf getName] through [llength $path] buffers: [join [lreverse $path] { }]"

# Core reset after its synchronizer: the leaf of the event registers' reset tree nearest the flop
set reference [[eco::pin [[eco::driver [lindex $events 0]] getInst] RESET_B] getNet]
lassign [eco::trace_back $reference] reset_root
set reset [eco::nearest_net [eco::tree_nets $reset_root] $here $fanout_limit]
utl::info FLW 808 "eco: reset from [$reset getName] ([eco::sinks $reset] loads), tree root [$reset_root getName]"

# Scan enable: the leaf of the link's own enable tree nearest the flop
lassign [eco::trace_back [[eco::pin $next SCE] getNet]] enable_root
set enable [eco::nearest_net [eco::tree_nets $enable_root] $here $fanout_limit]
utl::info FLW 809 "eco: scan enable from [$enable getName] ([eco::sinks $enable] loads), tree root [$enable_root getName]"

# fault = Q or any event, from two-input gates
lassign $events divergence0 divergence1 parity0 parity1 parity2 parity3
set fault_q [odb::dbNet_create $block fault_q]
foreach stem {divergence parity01 early late late_n parity2_n events next} {
    set node($stem) [odb::dbNet_create $block eco_fault_$stem]
}

eco::reconnect [eco::pin $spare(nor_0) A] $divergence0
eco::reconnect [eco::pin $spare(nor_0) B] $divergence1
eco::reconnect [eco::pin $spare(nor_0) Y] $node(divergence)
eco::reconnect [eco::pin $spare(nor_1) A] $parity0
eco::reconnect [eco::pin $spare(nor_1) B] $parity1
eco::reconnect [eco::pin $spare(nor_1) Y] $node(parity01)
eco::reconnect [eco::pin $spare(nand_0) A] $node(divergence)
eco::reconnect [eco::pin $spare(nand_0) B] $node(parity01)
eco::reconnect [eco::pin $spare(nand_0) Y] $node(early)

eco::reconnect [eco::pin $spare(mux_0) A0] $node(early)
eco::reconnect [eco::pin $spare(mux_0) A1] $high
eco::reconnect [eco::pin $spare(mux_0) S] $parity3
eco::reconnect [eco::pin $spare(mux_0) X] $node(late)
eco::reconnect [eco::pin $spare(inv_0) A] $node(late)
eco::reconnect [eco::pin $spare(inv_0) Y] $node(late_n)
eco::reconnect [eco::pin $spare(inv_1) A] $parity2
eco::reconnect [eco::pin $spare(inv_1) Y] $node(parity2_n)
eco::reconnect [eco::pin $spare(nand_1) A] $node(late_n)
eco::reconnect [eco::pin $spare(nand_1) B] $node(parity2_n)
eco::reconnect [eco::pin $spare(nand_1) Y] $node(events)

# Hold term: D = Q or events
eco::reconnect [eco::pin $spare(andor_0) A1] $fault_q
eco::reconnect [eco::pin $spare(andor_0) A2] $high
eco::reconnect [eco::pin $spare(andor_0) B1] $node(events)
eco::reconnect [eco::pin $spare(andor_0) X] $node(next)

# The flop, its clock, reset and enable, and its place in the chain
set link [[eco::pin $next SCD] getNet]
eco::reconnect [eco::pin $flop D] $node(next)
eco::reconnect [eco::pin $flop CLK] $leaf
eco::reconnect [eco::pin $flop RESET_B] $reset
eco::reconnect [eco::pin $flop SCE] $enable
eco::reconnect [eco::pin $flop SCD] $link
eco::reconnect [eco::pin $flop Q] $fault_q
eco::reconnect [eco::pin $next SCD] $fault_q

# The port, behind the cluster's buffer
set fault [odb::dbNet_create $block fault]
eco::reconnect [eco::pin $spare(buf_0) A] $fault_q
eco::reconnect [eco::pin $spare(buf_0) X] $fault
eco::hold

# Pin on the north edge on the register port's layer, width and pitch, at the free slot nearest
# the buffer
set north {}
set dbu [$block getDbUnitsPerMicron]
set die_top [[$block getDieArea] yMax]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_top} {
                lappend north [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName] \
                    [expr {([$box xMax] - [$box xMin]) / double($dbu)}] [expr {([$box yMax] - [$box yMin]) / double($dbu)}]]
            }
        }
    }
}
set layers [lsort -unique [lmap pin $north {lindex $pin 1}]]
set widths [lsort -unique [lmap pin $north {lindex $pin 2}]]
set depths [lsort -unique [lmap pin $north {lindex $pin 3}]]
if {[llength $layers] != 1 || [llength $widths] != 1 || [llength $depths] != 1} {
    utl::error FLW 810 "eco: north pins on layers $layers, widths $widths, depths $depths"
}
set xs [lsort -real [lmap pin $north {lindex $pin 0}]]
set pitch 1e9
foreach left [lrange $xs 0 end-1] right [lrange $xs 1 end] {
    set pitch [expr {min($pitch, $right - $left)}]
}
set offset [expr {fmod([lindex $xs 0], $pitch)}]
set taken [lmap x $xs {expr {int(round(($x - $offset) / $pitch))}}]
set want [expr {int(round(([lindex [eco::location $spare(buf_0)] 0] - $offset) / $pitch))}]
for {set step 0} {$step < 1000} {incr step} {
    set slot [expr {$want + ($step % 2 ? -($step + 1) / 2 : $step / 2)}]
    if {$slot ni $taken} break
}
set pin_x [expr {$offset + $slot * $pitch}]
set layer [[$block getTech] findLayer [lindex $layers 0]]
eco::north_pin fault $fault $layer $pin_x [lindex $widths 0] [lindex $depths 0]
utl::info FLW 811 [format "eco: pin fault on %s at x %.2f um, %.2f um pitch, %.1f um from the buffer" \
    [lindex $layers 0] $pin_x $pitch [expr {abs($pin_x - [lindex [eco::location $spare(buf_0)] 0])}]]

# Pins for flat timing to watch: the port, the flop's clock and the leaf's driver
if {[info exists ::env(RESULTS_DIR)]} {
    set handle [open $::env(RESULTS_DIR)/fault_watch.txt w]
    puts $handle "fault [$flop getName]/CLK [[[eco::driver $leaf] getInst] getName]/[[[eco::driver $leaf] getMTerm] getName]"
    close $handle
}
