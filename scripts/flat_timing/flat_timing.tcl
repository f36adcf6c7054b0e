# Flat timing of lzmf_top and its four lzmf_engine instances at one corner

set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set engine_netlist $::env(FLAT_ENGINE_NETLIST)
set engine_spef $::env(FLAT_ENGINE_SPEF)
set report_file $::env(FLAT_REPORT)

set engines {u_ch0_primary u_ch0_checker u_ch1_primary u_ch1_checker}
set insertion_limit 5.1
set skew_limit 0.7

set misses {}
set lines {}

proc note {text} {
    lappend ::lines $text
    puts $text
}

proc miss {text} {
    lappend ::misses $text
    note "MISS: $text"
}

proc finish {} {
    if {[llength $::misses]} {
        note "FLAT TIMING FAIL ($::corner), misses: [llength $::misses]"
    } else {
        note "FLAT TIMING PASS ($::corner)"
    }
    set stream [open $::report_file w]
    puts $stream [join $::lines \n]
    close $stream
    exit [expr {[llength $::misses] != 0}]
}

# Output of a command as a list of lines
proc captured {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$command: $result"
    }
    return [split [string trimright $text \n] \n]
}

# Loads of a driver across the hierarchy
proc load_count {pin} {
    set count 0
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "wire"} {
            incr count
        }
    }
    $edges finish
    return $count
}

proc ns {seconds} {
    return [format %.3f [sta::time_sta_ui $seconds]]
}

note "Flat timing of lzmf_top, $corner corner"
note "top: $top_netlist, $top_spef"
note "engine: $engine_netlist, $engine_spef"
note ""

# Inputs
foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef] {
    if {![file readable $file]} {
        miss "missing $file"
    }
}
if {[llength $misses]} {
    finish
}

# Libraries of the corner
switch $corner {
    slow {
        set cell_corner slow_1p08V_125C
        set macro_corner slow_1p08V_125C
    }
    fast {
        set cell_corner fast_1p32V_m40C
        set macro_corner fast_1p32V_m55C
    }
    default {
        miss "unknown corner $corner"
        finish
    }
}
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$macro_corner.lib
}

# Netlists. Without black boxes, a cell or module that no file defines stops the link.
read_verilog $engine_netlist
read_verilog $top_netlist
if {[catch {captured {link_design -no_black_boxes lzmf_top}} result]} {
    set result [list $result]
}
foreach line [lsearch -all -inline -regexp $result {^(Warning|Error)}] {
    miss "link: $line"
}
if {[catch {get_cells -quiet $engines}]} {
    miss "lzmf_top is not linked"
}
if {[llength $misses]} {
    finish
}
foreach engine $engines {
    set cell [get_cells -quiet $engine]
    if {![llength $cell]} {
        miss "no instance $engine"
    } elseif {[get_property $cell ref_name] ne "lzmf_engine" || ![get_property $cell is_hierarchical]} {
        miss "$engine is [get_property $cell ref_name], not a linked lzmf_engine netlist"
    }
}
if {[llength $misses]} {
    finish
}

# Parasitics. Every SPEF line must find its instance and net.
set spef_warnings [captured [list read_spef $top_spef]]
foreach engine $engines {
    lappend spef_warnings {*}[captured [list read_spef -path $engine $engine_spef]]
}
set spef_warnings [lsearch -all -inline -regexp $spef_warnings {^(Warning|Error)}]
note "SPEF warnings: [llength $spef_warnings]"
foreach warning [lrange $spef_warnings 0 9] {
    note "  $warning"
}
if {[llength $spef_warnings]} {
    miss "[llength $spef_warnings] SPEF lines not annotated"
}

# Constraints. The port budgets refer to the mean arrival of the propagated tree.
set ::clock_tree_built 1
set sdc_warnings [lsearch -all -inline -regexp [captured {read_sdc constraints/lzmf_top/func.sdc}] {^(Warning|Error)}]
foreach warning $sdc_warnings {
    miss "SDC: $warning"
}
set_propagated_clock [all_clocks]

# Slack
foreach side {max min} name {setup hold} {
    set text [captured [list report_worst_slack -$side -digits 3]]
    if {![regexp {worst slack \S+ (\S+)} [lindex $text end] -> slack] || ![string is double -strict $slack]} {
        miss "unreadable worst $name slack: $text"
        continue
    }
    set $name $slack
}
note ""
note [format "%-12s %9s %7s" "slack (ns)" worst limit]
foreach name {setup hold} {
    if {![info exists $name]} {
        continue
    }
    note [format "%-12s %9.3f %7.3f" $name [set $name] 0.0]
    if {[set $name] < 0.0} {
        miss "$name slack [set $name] ns"
    }
}

# Annotation. Drivers with no load, such as the clock tree's dummy loads and unused macro
# outputs, have no net to annotate. Any other driver must be annotated in full.
set text [captured {report_parasitic_annotation -report_unannotated}]
set section ""
set expected(unannotated) -1
set expected(partial) -1
set floating 0
set found(unannotated) {}
set found(partial) {}
set listed(unannotated) 0
set listed(partial) 0
foreach line $text {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        set expected($section) $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
        set section partial
        set expected($section) $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            miss "annotation report names unknown pin $name"
            continue
        }
        incr listed($section)
        if {$section eq "unannotated" && [load_count $pin] == 0} {
            incr floating
        } else {
            lappend found($section) $name
        }
    } elseif {[regexp {^  \S+$} $line] && $section eq "partial"} {
        continue
    } else {
        miss "unparsed annotation line: $line"
    }
}
note ""
foreach section {unannotated partial} {
    if {$expected($section) < 0} {
        miss "annotation report has no $section count"
    }
}
note "unannotated drivers: $expected(unannotated), of which $floating drive no load"
note "partially unannotated drivers: $expected(partial)"
foreach section {unannotated partial} {
    if {[llength $found($section)]} {
        miss "[llength $found($section)] $section drivers with loads, first [lrange $found($section) 0 4]"
    }
}
foreach section {unannotated partial} {
    if {$expected($section) >= 0 && $expected($section) != $listed($section)} {
        miss "annotation report counts $expected($section) $section drivers but lists $listed($section)"
    }
}

# Early or late arrival of the rising edge of clk at a pin, with the path that gives it
proc clk_arrival {pin side} {
    set vertex [lindex [$pin vertices] 0]
    set best ""
    set best_path ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
                continue
            }
            set time [expr {[$path arrival] - $::edge_time}]
            if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
                set best $time
                set best_path $path
            }
        }
        $paths finish
    }
    return [list $best $best_path]
}

# Arrival spread at a pin of the tree, which two sinks below it share
proc common_spread {name} {
    if {![info exists ::shared_spread($name)]} {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            set pin [sta::find_port $name]
        }
        set ::shared_spread($name) [expr {[lindex [clk_arrival $pin max] 0] - [lindex [clk_arrival $pin min] 0]}]
    }
    return $::shared_spread($name)
}

# Largest late arrival at one sink less the early arrival at another. The spread of the
# pins that both paths share is credited back, as in clock reconvergence pessimism removal,
# so the derates count only below the point where the two paths part.
proc skew {sinks} {
    array set late {}
    array set early {}
    array set children {}
    foreach sink $sinks {
        lassign $sink name sink_late sink_early route
        set parent ""
        foreach node [concat $route [list $name]] {
            if {![info exists late($node)] || $sink_late > $late($node)} {
                set late($node) $sink_late
            }
            if {![info exists early($node)] || $sink_early < $early($node)} {
                set early($node) $sink_early
            }
            if {$parent ne "" && $node ni $children($parent)} {
                lappend children($parent) $node
            }
            if {![info exists children($node)]} {
                set children($node) {}
            }
            set parent $node
        }
    }

    set worst 0.0
    foreach node [array names children] {
        if {[llength $children($node)] < 2} {
            continue
        }
        set by_late [lsort -real -decreasing -index 1 [lmap child $children($node) {list $child $late($child)}]]
        set by_early [lsort -real -increasing -index 1 [lmap child $children($node) {list $child $early($child)}]]
        lassign [lindex $by_late 0] late_child late_time
        lassign [lindex $by_early 0] early_child early_time
        if {$late_child ne $early_child} {
            set pair [expr {$late_time - $early_time}]
        } else {
            set pair [expr {max($late_time - [lindex $by_early 1 1], [lindex $by_late 1 1] - $early_time)}]
        }
        set pair [expr {$pair - [common_spread $node]}]
        if {$pair > $worst} {
            set worst $pair
        }
    }
    return $worst
}

# Register clock pins that clk reaches. The reg_clk registers behind lzmf_test_clock_mux see clk
# only in test mode, so the func mode's case analysis leaves them without a clk arrival.
set edge_time [[sta::find_clock clk] time rise]
set blocked {}
foreach pin [all_registers -clock clk -clock_pins] {
    set name [get_full_name $pin]
    lassign [clk_arrival $pin max] late path
    lassign [clk_arrival $pin min] early
    if {$late eq "" || $early eq ""} {
        lappend blocked $name
        continue
    }
    set route [lmap node [lreverse [lrange [$path pins] 1 end]] {get_full_name $node}]
    set group top
    foreach engine $engines {
        if {[string match $engine/* $name]} {
            set group $engine
        }
    }
    foreach key [list all $group] {
        lappend sinks($key) [list $name $late $early $route]
        if {![info exists latest($key)] || $late > [lindex $latest($key) 0]} {
            set latest($key) [list $late $name]
        }
        if {![info exists earliest($key)] || $early < [lindex $earliest($key) 0]} {
            set earliest($key) [list $early $name]
        }
    }
}

# Insertion is the early and late arrival, and the spread their difference
note ""
note [format "%-14s %6s %9s %9s %7s %7s" "clk (ns)" sinks "min" "max" spread skew]
foreach group [list all top {*}$engines] {
    if {![info exists sinks($group)]} {
        miss "no clk register in $group"
        continue
    }
    set early [ns [lindex $earliest($group) 0]]
    set late [ns [lindex $latest($group) 0]]
    set spread [format %.3f [expr {$late - $early}]]
    set group_skew [ns [skew $sinks($group)]]
    note [format "%-14s %6d %9.3f %9.3f %7.3f %7.3f" $group [llength $sinks($group)] $early $late $spread $group_skew]
    if {$late > $insertion_limit} {
        miss "$group insertion $late ns over $insertion_limit ns"
    }
    if {$group_skew > $skew_limit} {
        miss "$group skew $group_skew ns over $skew_limit ns"
    }
}
note "spread: latest late arrival less earliest early arrival"
note "skew: the same between two sinks, less the early to late spread of the clock path they share"
note "limits: insertion $insertion_limit ns, skew $skew_limit ns"
note "earliest: [lindex $earliest(all) 1]"
note "latest: [lindex $latest(all) 1]"
note "register clock pins without a clk arrival in func mode: [llength $blocked], first [lrange $blocked 0 4]"

# Worst endpoints and the worst setup and hold paths, for the record
note ""
foreach side {max min} {
    foreach line [captured [list report_checks -path_delay $side -format end -group_path_count 5 -digits 3]] {
        note $line
    }
}
foreach side {max min} {
    foreach line [captured [list report_checks -path_delay $side -digits 3]] {
        note $line
    }
}

finish
