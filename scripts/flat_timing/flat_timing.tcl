# Flat timing of lzmf_top and its four lzmf_engine instances in one mode at one corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set cap_scale $::env(FLAT_CAP_SCALE)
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
        note "FLAT TIMING FAIL ($::mode, $::corner), misses: [llength $::misses]"
    } else {
        note "FLAT TIMING PASS ($::mode, $::corner)"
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

note "Flat timing of lzmf_top, $mode mode, $corner corner"
note "top: $top_netlist, $top_spef"
note "engine: $engine_netlist, $engine_spef"
note ""

# Inputs
set sdc_file constraints/lzmf_top/$mode.sdc
foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef $sdc_file] {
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
    typ {
        set cell_corner typ_1p20V_25C
        set macro_corner typ_1p20V_25C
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

# Capacitance scaling. The SPEF files are the flow's with only the capacitance unit changed to
# the factor that sign-off applies at this corner, so a file without that unit is a miss.
foreach file [list $top_spef $engine_spef] {
    set stream [open $file]
    set header [read $stream 2000]
    close $stream
    if {![regexp -line {^\*C_UNIT (\S+) PF$} $header -> unit] || ![string is double -strict $unit]
        || abs($unit - $cap_scale) > 1e-9} {
        miss "$file does not carry the $corner capacitance unit $cap_scale PF"
    }
}
note "capacitance: the flow's extraction times $cap_scale"

# Parasitics. Every SPEF line must find its instance and net.
proc read_parasitics {} {
    set warnings [captured [list read_spef $::top_spef]]
    foreach engine $::engines {
        lappend warnings {*}[captured [list read_spef -path $engine $::engine_spef]]
    }
    return [lsearch -all -inline -regexp $warnings {^(Warning|Error)}]
}
set spef_warnings [read_parasitics]
note "SPEF warnings: [llength $spef_warnings]"
foreach warning [lrange $spef_warnings 0 9] {
    note "  $warning"
}
if {[llength $spef_warnings]} {
    miss "[llength $spef_warnings] SPEF lines not annotated"
}

# Constraints. The port budgets refer to the mean arrival of the propagated tree.
set ::clock_tree_built 1
set sdc_warnings [lsearch -all -inline -regexp [captured [list read_sdc $sdc_file]] {^(Warning|Error)}]
foreach warning $sdc_warnings {
    miss "SDC: $warning"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# Clock gates in shift mode. Scan enable holds every gate's test pin (SCE) at 1, which opens it,
# but OpenSTA passes no clock edge through an sg13g2_slgcp_1 whose SCE is constant 1 (2,048 flops
# without a clock in run R14). Each such gate is held at GATE 1 and SCE 0 instead, which opens it
# the same way for the timer (OpenSTA warns, 1521, at each pin it holds).
if {$mode eq "shift"} {
    set opened 0
    foreach cell [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] {
        set test_pin [get_pins -of_objects $cell -filter "lib_pin_name == SCE"]
        if {[sta::pin_sim_logic_value $test_pin] eq "1"} {
            set_case_analysis 0 $test_pin
            set_case_analysis 1 [get_pins -of_objects $cell -filter "lib_pin_name == GATE"]
            incr opened
        }
    }
    note "clock gates held open for the timer in shift mode: $opened"
}
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for clock arrivals before its output loads were set, and the timer keeps the
# reduced nets of that first pass. Reading the parasitics again times the loads.
if {[llength [read_parasitics]]} {
    miss "second SPEF read not annotated"
}

# Start of a path: the clock pin of the launching register, or the input port
proc path_start {path} {
    set pins [lreverse [$path pins]]
    if {![sta::is_clock [lindex $pins 0]]} {
        return [get_full_name [lindex $pins 0]]
    }
    set start [lindex $pins 0]
    foreach pin $pins {
        if {![sta::is_clock $pin]} {
            break
        }
        set start $pin
    }
    return [get_full_name $start]
}

# Worst path of one side as {slack start end}, empty without a constrained path
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex $ends 0]
    return [list [ns [$end slack]] [path_start [$end path]] [get_full_name [$end pin]]]
}

# Slack
note ""
note [format "%-8s %9s %7s  %s" "slack" "worst" limit "worst path"]
foreach side {max min} name {setup hold} {
    set worst [worst_path $side]
    if {![llength $worst]} {
        miss "no constrained $name path"
        continue
    }
    lassign $worst slack start end
    set $name $slack
    note [format "%-8s %9.3f %7.3f  %s -> %s" $name $slack 0.0 $start $end]
    if {$slack < 0.0} {
        miss "$name slack $slack ns"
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

# Register clock pins that clk reaches. In func and bist the reg_clk registers behind
# lzmf_test_clock_mux see clk only in test mode, so the case analysis leaves them without a clk
# arrival; shift and capture put them on clk.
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
    set arrival([get_full_name [$pin instance]]) [list $early $late]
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
    if {$group eq "all"} {
        set insertion [list $early $late]
        set all_skew $group_skew
    }
}
note "spread: latest late arrival less earliest early arrival"
note "skew: the same between two sinks, less the early to late spread of the clock path they share"
note "limits: insertion $insertion_limit ns, skew $skew_limit ns"
if {[info exists earliest(all)]} {
    note "earliest: [lindex $earliest(all) 1]"
    note "latest: [lindex $latest(all) 1]"
}
note "register clock pins without a clk arrival in $mode mode: [llength $blocked], first [lrange $blocked 0 4]"

# Shift opens every clock gate and puts every register but the TAP's on clk, so a register that
# no clock reaches in shift mode is one whose chain goes untimed. In capture, gates whose
# enable the case analysis holds low stop their clock, as they do in silicon.
set unclocked {}
foreach name $blocked {
    set clocked 0
    foreach transition {rise fall} {
        set paths [[lindex [[sta::find_pin $name] vertices] 0] path_iterator $transition max]
        while {[$paths has_next]} {
            if {[string match "*(clock prop)*" [[$paths next] tag]]} {
                set clocked 1
            }
        }
        $paths finish
    }
    if {!$clocked} {
        lappend unclocked $name
    }
}
note "register clock pins that no clock reaches in $mode mode: [llength $unclocked], first [lrange $unclocked 0 4]"
if {$mode eq "shift" && [llength $unclocked]} {
    miss "[llength $unclocked] registers receive no clock in shift mode"
}

# Port timing. The stream and token ports are timed from the mean clk arrival at the block's
# registers, which chip integration must give the DMA and the flash write path. Each interface
# lists the arrival at its own port registers and the slack that a later or earlier outside
# clock would use up. Antenna diodes on the port nets are endpoints too, and are skipped.
if {$mode eq "func"} {
    set mean [mean_clock_arrival clk]
    foreach register [all_registers -cells] {
        set is_register([get_full_name $register]) 1
    }
    note ""
    note "Port timing, $corner corner: outside clock latency L = [format %.3f $mean] ns (mean clk arrival at the registers)"
    note [format "%-9s %-4s %5s %7s %7s %7s %7s %-14s %7s %s" "interface" "dir" "regs" "early" "late" "mean" "setup" "at" "hold" "at"]
    set later {}
    set earlier {}
    foreach interface {in0 in1 tok0 tok1} {
        if {[string match in* $interface]} {
            set inputs [get_ports [list ${interface}_data[*] ${interface}_valid]]
            set outputs [get_ports ${interface}_ready]
        } else {
            set inputs [get_ports ${interface}_ready]
            set outputs [get_ports [list ${interface}_data[*] ${interface}_valid ${interface}_commit ${interface}_abort]]
        }
        foreach direction {in out} ports [list $inputs $outputs] {
            if {$direction eq "in"} {
                set registers [get_fanout -from $ports -flat -only_cells -endpoints_only]
                set through [list -from $ports]
            } else {
                set registers [get_fanin -to $ports -flat -only_cells -startpoints_only]
                set through [list -to $ports]
            }
            set times {}
            foreach register $registers {
                set name [get_full_name $register]
                if {![info exists is_register($name)]} {
                    continue
                }
                if {[info exists arrival($name)]} {
                    lappend times $arrival($name)
                } else {
                    miss "$interface $direction: port register $name has no clk arrival"
                }
            }
            if {![llength $times]} {
                miss "$interface $direction: no port register found"
                continue
            }
            set early [tcl::mathfunc::min {*}[lmap time $times {lindex $time 0}]]
            set late [tcl::mathfunc::max {*}[lmap time $times {lindex $time 1}]]
            set middle [expr {[tcl::mathop::+ {*}[lmap time $times {expr {([lindex $time 0] + [lindex $time 1]) / 2}}]] / [llength $times]}]
            set setup_path [worst_path max {*}$through]
            set hold_path [worst_path min {*}$through]
            if {![llength $setup_path] || ![llength $hold_path]} {
                miss "$interface $direction: no constrained port path"
                continue
            }
            set port_end [expr {$direction eq "in" ? 1 : 2}]
            lassign $setup_path setup_slack
            lassign $hold_path hold_slack
            note [format "%-9s %-4s %5d %7.3f %7.3f %7.3f %7.3f %-14s %7.3f %s" $interface $direction [llength $times] \
                [ns $early] [ns $late] [ns $middle] $setup_slack [lindex $setup_path $port_end] \
                $hold_slack [lindex $hold_path $port_end]]
            if {$direction eq "in"} {
                lappend later $setup_slack
                lappend earlier $hold_slack
            } else {
                lappend later $hold_slack
                lappend earlier $setup_slack
            }
        }
    }
    if {[llength $later]} {
        note "outside clock may arrive later than L by [format %.3f [tcl::mathfunc::min {*}$later]] ns (input setup, output hold)"
        note "outside clock may arrive earlier than L by [format %.3f [tcl::mathfunc::min {*}$earlier]] ns (input hold, output setup)"
    }
}

# Figures of this mode and corner on one line, for the summary
if {[info exists setup] && [info exists hold] && [info exists insertion]} {
    note ""
    note [format "FIGURES %-8s %-5s setup %7.3f  hold %7.3f  clk insertion %6.3f to %6.3f  skew %6.3f" \
        $mode $corner $setup $hold {*}$insertion $all_skew]
}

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

# Watched pins and ports: clk arrival at a register's clock pin, worst slack to an output port
if {[info exists ::env(FLAT_WATCH)] && $::env(FLAT_WATCH) ne ""} {
    note ""
    foreach name $::env(FLAT_WATCH) {
        set port [get_ports -quiet $name]
        if {[llength $port]} {
            foreach side {max min} label {setup hold} {
                set worst [worst_path $side -to $port]
                if {![llength $worst]} {
                    miss "watched port $name has no constrained $label path"
                    continue
                }
                note "Watch $name: $label slack [lindex $worst 0] ns from [lindex $worst 1]"
            }
            continue
        }
        set pin [sta::find_pin $name]
        if {$pin eq "NULL"} {
            miss "watched $name is neither a pin nor a port"
            continue
        }
        set early [lindex [clk_arrival $pin min] 0]
        set late [lindex [clk_arrival $pin max] 0]
        if {$early eq "" || $late eq ""} {
            miss "watched pin $name has no clk arrival"
            continue
        }
        note "Watch $name: clk arrival early [ns $early] late [ns $late] ns"
    }
}

finish
