# Nets that the router left on a layer above the signal top layer are routed again below it
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set block [ord::get_db_block]
set top_layer $::env(SIGNAL_TOP_LAYER)
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]

proc above_top {net level} {
    foreach guide [$net getGuides] {
        if {[[$guide getLayer] getRoutingLevel] > $level} {
            return 1
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $shape]} {
            if {[[odb::dbWirePathShape_layer_get $shape] getRoutingLevel] > $level} {
                return 1
            }
        }
    }
    return 0
}

set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [above_top $net $top_level]} {
        lappend nets $net
    }
}
utl::info FLW 940 "[llength $nets] nets above $top_layer are routed again."

remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
# Their wires and guides go, and a full global route then routes just these nets, since every
# other net is routed and counts as an obstruction. The incremental router takes only nets whose
# pins change and does not store its guides, which left them unrouted.
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    $net clearGuides
}
global_route -verbose

eco_route

set left 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [above_top $net $top_level]} {
        incr left
    }
}
if {$left > 0} {
    utl::error FLW 941 "$left nets still have guides or wires above $top_layer"
}
set unrouted {}
foreach net $nets {
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
if {[llength $unrouted] > 0} {
    utl::error FLW 942 "[llength $unrouted] nets routed again have no wire: [lrange $unrouted 0 4]"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
