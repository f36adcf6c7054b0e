# Timing and electrical repair on the routed database, with extracted parasitics
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics from the extraction session, with the sign-off slow corner's capacitance
read_spef $::env(ECO_SPEF)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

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

# Repair, with margins for what the new wires add. Cells may change footprint: the placer
# legalises what grows, and every net whose cells moved is routed again below. Held to the
# footprint, run R12 left two SRAM data pins at 0.81 ns of slew behind a buf_1 it could not resize.
# Buffers are never removed: without the footprint rule, run R13's engine lost the buffers of
# seven scan inputs, which sign-off requires at every port.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 30 -cap_margin 30
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement

# Wires of every net whose cells or pins changed go, so the router takes them afresh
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
utl::info FLW 920 "$rerouted nets changed by the repair are routed again."
global_route -end_incremental

eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# The figures after the repair, with estimates on the rerouted nets
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
