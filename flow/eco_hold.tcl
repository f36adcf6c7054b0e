# Hold repair on the routed database with extracted parasitics, at a wider margin than the repair
# rounds of flow/eco.tcl, then the router again on what changed.
#
# The rounds repair hold to 0.05 ns in the flow's timing, where the partitions are their views. In
# run R26 the top then read +0.001 ns at sign-off's fast corner (a block buffer's data pin) and flat
# timing, with the engines' own netlists, read -0.014 ns from in0_valid into
# u_ch0_buffer.beat_valid and +0.001 ns at the same data pin: about 0.06 ns less than the flow.
# Release 1.2's smallest flat hold is +0.028 ns, so this step asks ECO_HOLD_MARGIN of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets and cells as routed, to find what the repair touches
proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $terms]
}
set routed_terms [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set routed_terms [$net getName] [net_terms $net]
    }
}

# Hold buffers are added, and the cells that were placed before stay where they are unless the
# repair resized them, so that only the nets of new and resized cells are routed again and no long
# net of the array loses its wires to a neighbour's move. A net that the incremental router takes
# afresh can come out far longer (run R26: checker nets round the die's edge, 3.6 mm for 1 mm).
set masters [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
}
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $routed_terms $name] && [dict get $routed_terms $name] eq [net_terms $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 960 "$rerouted nets changed by the hold repair are routed again."
global_route -end_incremental

eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
