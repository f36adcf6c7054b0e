# Metal-only change on a routed database: spare and tie cells are wired in, no cell is placed
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
read_db $::env(ECO_START)
set block [ord::get_db_block]

namespace eval eco {
    variable touched {}
    variable released {}
}

proc eco::inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 980 "eco: no instance $name"
    }
    return $inst
}

proc eco::net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 981 "eco: no net $name"
    }
    return $net
}

proc eco::pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        utl::error FLW 982 "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

# OpenDB refuses to connect or disconnect a pin of a dont_touch cell or net, so each edit clears
# the flag on what it uses and sets it again when it is done
proc eco::release {args} {
    foreach object $args {
        if {[$object isDoNotTouch]} {
            $object setDoNotTouch false
            lappend ::eco::released $object
        }
    }
}

proc eco::hold {} {
    foreach object $::eco::released {
        $object setDoNotTouch true
    }
    set ::eco::released {}
}

proc eco::reconnect {iterm net} {
    set old [$iterm getNet]
    eco::release [$iterm getInst] $net
    if {$old ne "NULL"} {
        eco::release $old
        lappend ::eco::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend ::eco::touched $net
}

proc eco::is_scan_load {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SCD"}]
}

# A spare is free while its inputs sit on its cluster's ties and its output is open
proc eco::free_spare {name} {
    set inst [eco::inst $name]
    if {![string match spare_* $name]} {
        utl::error FLW 983 "eco: $name is not a spare cell"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            utl::error FLW 984 "eco: spare $name already drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![regexp {^spare_.*_(low|high)$} [$net getName]])} {
            utl::error FLW 984 "eco: spare $name is already in use"
        }
    }
    return $inst
}

proc eco::distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    set dbu [$::block getDbUnitsPerMicron]
    return [format %.1f [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]]
}

# Every load of one net moves to another, as a version bit from one tie of its pair to the other
proc eco::move_loads {from_name to_name} {
    set from [eco::net $from_name]
    set to [eco::net $to_name]
    set loads {}
    foreach iterm [$from getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 0 || [llength [$from getBTerms]] > 0} {
        utl::error FLW 985 "eco: $from_name has [llength $loads] cell loads and [llength [$from getBTerms]] ports"
    }
    foreach iterm $loads {
        eco::reconnect $iterm $to
        utl::info FLW 986 "eco: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from $from_name to $to_name"
    }
    eco::hold
}

proc eco::location {inst} {
    set box [$inst getBBox]
    set dbu [$::block getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc eco::span {first second} {
    lassign $first x1 y1
    lassign $second x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

proc eco::loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco::driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# A plain buffer passes a clock or a reset unchanged; clock gates, muxes and inverters don't
proc eco::is_buffer {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^sg13g2_(buf_\d+|dlygate4sd\d_1)$} $master]
}

# Walk from a net back through plain buffers. Returns {root_net cells}, where the root net is
# driven by a port or by something other than a buffer.
proc eco::trace_back {net} {
    set cells {}
    while {1} {
        set output [eco::driver $net]
        if {$output eq "" || ![eco::is_buffer [$output getInst]]} {
            return [list $net $cells]
        }
        set inst [$output getInst]
        lappend cells [$inst getName]
        set net [[eco::pin $inst A] getNet]
    }
}

# The clock path of a leaf net up to the clk port. Any cell on it but a plain buffer, such as a
# clock gate or the test clock mux, gives an error message instead of a path.
proc eco::clock_path {net} {
    lassign [eco::trace_back $net] root cells
    set ports [lmap bterm [$root getBTerms] {$bterm getName}]
    if {$ports ne "clk"} {
        set output [eco::driver $root]
        set what [expr {$output eq "" ? "no driver" : "[[$output getInst] getName] ([[[$output getInst] getMaster] getName])"}]
        return -code error "[$net getName] reaches [$root getName], driven by $what, not the clk port"
    }
    return $cells
}

proc eco::sinks {net} {
    return [llength [eco::loads $net]]
}

# Of the nets given, the one with a load nearest to a point, among those below the fanout limit
proc eco::nearest_net {nets point limit} {
    set best ""
    set best_span 1e12
    foreach net $nets {
        if {[eco::sinks $net] >= $limit} continue
        foreach iterm [eco::loads $net] {
            set span [eco::span $point [eco::location [$iterm getInst]]]
            if {$span < $best_span} {
                set best $net
                set best_span $span
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 800 "eco: no net below $limit loads among [llength $nets]"
    }
    return $best
}

# Every net that a root feeds through plain buffers
proc eco::tree_nets {root} {
    set nets [list $root]
    set found {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        lappend found $net
        foreach iterm [eco::loads $net] {
            set inst [$iterm getInst]
            if {[eco::is_buffer $inst]} {
                lappend nets [[eco::pin $inst X] getNet]
            }
        }
    }
    return $found
}

# A new output port with one pin box, on a layer and at an x in microns on the north edge
proc eco::north_pin {name net layer x width depth} {
    set dbu [$::block getDbUnitsPerMicron]
    set top [[$::block getDieArea] yMax]
    set half [expr {int(round($width * $dbu / 2.0))}]
    set centre [expr {int(round($x * $dbu))}]
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType OUTPUT
    $bterm setSigType SIGNAL
    set bpin [odb::dbBPin_create $bterm]
    $bpin setPlacementStatus PLACED
    odb::dbBox_create $bpin $layer [expr {$centre - $half}] [expr {$top - int(round($depth * $dbu))}] [expr {$centre + $half}] $top
    lappend ::eco::touched $net
    return $bterm
}

# Cells and wires as they start, for the figures at the end
proc eco::cells {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

proc eco::wires {} {
    set wires [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        set data {}
        if {$wire ne "NULL"} {
            set length [$wire length]
            for {set i 0} {$i < $length} {incr i} {
                lappend data [$wire getOpcode $i] [$wire getData $i]
            }
        }
        dict set wires [$net getName] $data
    }
    return $wires
}

set start_cells [eco::cells]
set start_wires [eco::wires]

# Fill stays exactly as placed. Filler cells are base layers, so the fillers are neither
# removed nor placed again: no cell is added or moved, so no gap opens for them.
# ECO_PLAN_ONLY makes the connections and stops before any routing
if {[info exists ::env(ECO_PLAN_ONLY)]} {
    source $::env(ECO_CHANGES)
    utl::info FLW 812 "eco: [llength [lsort -unique $eco::touched]] nets changed, no routing (ECO_PLAN_ONLY)"
    exit 0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental
source $::env(ECO_CHANGES)

set rerouted [lsort -unique $eco::touched]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 990 "eco: [llength $rerouted] nets changed by the change list are routed again"
global_route -end_incremental

# A diode is a base-layer cell, so antennas are repaired by layer hopping alone
set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    repair_antennas -jumper_only
    detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
if {![design_is_routed]} {
    utl::error FLW 993 "eco: the design has unrouted nets"
}

# The figures as this stage sees them
set end_cells [eco::cells]
set end_wires [eco::wires]
set added 0
set removed 0
set moved 0
dict for {name cell} $end_cells {
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne $cell} {
        incr moved
    }
}
dict for {name cell} $start_cells {
    if {![dict exists $end_cells $name]} {
        incr removed
    }
}
set changed_wires 0
dict for {name data} $end_wires {
    if {![dict exists $start_wires $name] || [dict get $start_wires $name] ne $data} {
        incr changed_wires
    }
}
utl::info FLW 991 "eco: cells_added $added cells_removed $removed cells_moved $moved nets_rerouted $changed_wires"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
