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

# The nets of dont_touch cells (antenna diodes, spares) are held for the repair, which cannot buffer
# ahead of a dont_touch load: in trial R32z it stopped the third round on the net of the history's
# address bit 3 and its diode (RSZ-3006)
set held_nets {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
            $net setDoNotTouch true
            lappend held_nets $net
        }
    }
}

# A level can align its clock branches again on this round's parasitics (ECO_CLOCK_TRIM)
if {[info exists ::env(ECO_CLOCK_TRIM)]} {
    source $::env(ECO_CLOCK_TRIM)
}

# The kit's transition limit of 2.5 ns is the edge of its tables, and in this session only
# repair_design can buffer a net, so a one-size gate on a long wire passes both repairs: in run R31
# the engine's sg13g2_o21ai_1 _21147_ drove 76 fF at 1.16 ns into the walk's window update. A level
# can hold its data slews lower here (ECO_MAX_TRANSITION, less the 30% margin). The limit does not
# reach the written SDC.
if {[info exists ::env(ECO_MAX_TRANSITION)]} {
    set_max_transition $::env(ECO_MAX_TRANSITION) [current_design]
}
# A buffer that a round inserts is routed only after the round's own timing, and the last round's
# are never timed by another: in run R36 the engine's third round put sg13g2_buf_1 buffers on the
# reset tree and ahead of u_history.u_macro/A_BIST_WEN, which once routed gave sign-off a setup miss
# of -0.182 ns from rst_n into u_chain_walk.s2_limit1[0] and a slew of 0.803 ns at the macro pin
# (limit 0.595 ns). A level can bar its weakest buffers from these rounds (ECO_DONT_USE).
if {[info exists ::env(ECO_DONT_USE)]} {
    set_dont_use $::env(ECO_DONT_USE)
}
repair_design -slew_margin 30 -cap_margin 30

# repair_design can neither resize nor buffer an SRAM's output: in engine trial R33t it counted
# u_history.u_macro/B_DOUT[22] among its capacitance violations in every round and left it, 309 um
# from its capture flop, at 65.07 fF against the view's 64 fF at sign-off. A level can set the
# SRAMs' output limit (ECO_MACRO_MAX_CAP, pF); a buffer at the pin then takes the loads of each
# SRAM output whose net passes it less the same 30%.
if {[info exists ::env(ECO_MACRO_MAX_CAP)]} {
    set macro_limit [expr {$::env(ECO_MACRO_MAX_CAP) * 0.7e-12}]
    set macro_buffered 0
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "SIGNAL"} {
                continue
            }
            set net [$iterm getNet]
            if {[$net isDoNotTouch]} {
                continue
            }
            set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
            set cap [[$pin net] capacitance [sta::cmd_scene] max]
            if {$cap <= $macro_limit} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            set dbu [$block getDbUnitsPerMicron]
            set name macro_out_[incr macro_buffered]
            insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets -of_objects $pin] \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                -buffer_name ${name}_buffer -net_name ${name}_net
            utl::info FLW 977 [format "%s/%s drives %.1f fF, over %.1f fF: %s_buffer takes its loads." \
                [$inst getName] [[$iterm getMTerm] getName] [expr {$cap * 1e15}] [expr {$macro_limit * 1e15}] $name]
        }
    }
    utl::info FLW 978 "$macro_buffered SRAM outputs buffered."
}

# Pins are not swapped, because a swapped pin leaves its net's extracted parasitics and the repair
# then credits the swap with wire that is still there. In R31 every round swapped the same pins on
# that path and read 0.10 ns gained, and the next extraction took it back. Nor does it buffer: its
# buffering builds a net's tree from the global router's routes, and in these rounds that failed
# for every net that R31 tried (RSZ-0075) and stopped trial R32t's third round (RSZ-0074, a route
# to 1 of 5 pins). repair_design above buffers the long wires.
if {[info exists ::env(ECO_USEFUL_SKEW)]} {
    source $::env(ECO_USEFUL_SKEW)
}
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -skip_buffer_removal -skip_pin_swap -skip_buffering
repair_timing -hold -hold_margin 0.05
foreach net $held_nets {
    $net setDoNotTouch false
}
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
