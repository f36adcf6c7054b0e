# Late clk arrival at every register clock pin of a placed or routed lzmf_top, slow corner, with
# the clock nets on its path. scripts/probes/clock_groups.py groups the pins as the top's clock
# tree script does. This is a probe for tuning the tree, not a check: flat timing
# (make flat-timing) gives the figures that count.
#
#   CLOCK_GROUPS_ODB    database of lzmf_top
#   CLOCK_GROUPS_SPEF   its extracted parasitics; left empty, the placement estimate
#   CLOCK_GROUPS_WIRE   "R C" of the estimate's clock wire (kohm and pF a micron); left empty,
#                       the platform's
#   CLOCK_GROUPS_MODE   constraints mode (func, shift, capture, bist)
#   CLOCK_GROUPS_VIEWS  folder of the engine's Liberty views
#   CLOCK_GROUPS_OUT    output: one line a pin, arrival in ns, pin, clock nets from the port

foreach name {ODB SPEF WIRE MODE VIEWS OUT} {
    if {![info exists ::env(CLOCK_GROUPS_$name)]} {
        error "CLOCK_GROUPS_$name is not set"
    }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sdc constraints/lzmf_top/$::env(CLOCK_GROUPS_MODE).sdc
set view $::env(CLOCK_GROUPS_VIEWS)/lzmf_engine_slow.lib
foreach file [list $::env(CLOCK_GROUPS_ODB) $sdc $view] {
    if {![file readable $file]} {
        error "missing $file"
    }
}

# One corner only: with two loaded, arrivals would mix their latencies
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $view
read_db $::env(CLOCK_GROUPS_ODB)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_GROUPS_SPEF) ne ""} {
    if {![file readable $::env(CLOCK_GROUPS_SPEF)]} {
        error "missing $::env(CLOCK_GROUPS_SPEF)"
    }
    read_spef $::env(CLOCK_GROUPS_SPEF)
} else {
    source $platform/setRC.tcl
    if {$::env(CLOCK_GROUPS_WIRE) ne ""} {
        lassign $::env(CLOCK_GROUPS_WIRE) resistance capacitance
        set_wire_rc -clock -resistance $resistance -capacitance $capacitance
    }
    estimate_parasitics -placement
}
sta::find_timing_cmd 1

set edge [[sta::find_clock clk] time rise]
set stream [open $::env(CLOCK_GROUPS_OUT) w]
set count 0
foreach pin [all_registers -clock clk -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set late ""
    set late_path ""
    foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition max]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
                continue
            }
            set time [expr {[$path arrival] - $edge}]
            if {$late eq "" || $time > $late} {
                set late $time
                set late_path $path
            }
        }
        $paths finish
    }
    if {$late eq ""} {
        continue
    }
    set nets {}
    foreach node [lreverse [$late_path pins]] {
        set net [$node net]
        if {$net ne "NULL" && [get_full_name $net] ne [lindex $nets end]} {
            lappend nets [get_full_name $net]
        }
    }
    puts $stream [format "%.4f %s %s" [sta::time_sta_ui $late] [get_full_name $pin] [join $nets ,]]
    incr count
}
close $stream
if {$count == 0} {
    error "no register clock pin has a clk arrival"
}
puts "CLOCK GROUPS: $count pins written to $::env(CLOCK_GROUPS_OUT)"
