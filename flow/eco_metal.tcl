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

# A spare is free while its input sits on its cluster's low tie and its output is open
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
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_low [$net getName]])} {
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

# The register resets to the other value: an inverter ahead of D and one behind Q. The
# functional loads of Q move to the second inverter, and the scan load stays on the flop's own
# output, so the chain shifts exactly as before.
proc eco::invert_register {stem flop_name d_spare q_spare} {
    set flop [eco::inst $flop_name]
    set d_inverter [eco::free_spare $d_spare]
    set q_inverter [eco::free_spare $q_spare]
    set d_pin [eco::pin $flop D]
    set q_pin [eco::pin $flop Q]
    set d_net [$d_pin getNet]
    set q_net [$q_pin getNet]
    if {[llength [$q_net getBTerms]] > 0} {
        utl::error FLW 987 "eco: $flop_name drives a port"
    }
    utl::info FLW 988 "eco: $flop_name, $d_spare [eco::distance $flop $d_inverter] um and $q_spare [eco::distance $flop $q_inverter] um away"

    set inverted_d [odb::dbNet_create $::block eco_${stem}_d]
    set raw_q [odb::dbNet_create $::block eco_${stem}_q]

    eco::reconnect [eco::pin $d_inverter A] $d_net
    eco::reconnect [eco::pin $d_inverter Y] $inverted_d
    eco::reconnect $d_pin $inverted_d

    set scan_loads {}
    foreach iterm [$q_net getITerms] {
        if {[eco::is_scan_load $iterm]} {
            lappend scan_loads $iterm
        }
    }
    eco::reconnect $q_pin $raw_q
    eco::reconnect [eco::pin $q_inverter A] $raw_q
    foreach iterm $scan_loads {
        eco::reconnect $iterm $raw_q
    }
    eco::reconnect [eco::pin $q_inverter Y] $q_net
    utl::info FLW 989 "eco: [$q_net getName] has [expr {[llength [$q_net getITerms]] - 1}] loads behind $q_spare, [llength $scan_loads] scan loads stay on the flop"
    eco::hold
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
