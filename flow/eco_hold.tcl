# Hold repair on the routed database with extracted parasitics, at the fast corner's capacitance,
# then the router again on what changed.
#
# The repair rounds of flow/eco.tcl time both corners on one extraction at 1.12 times the nominal
# capacitance, sign-off's slow scale. Sign-off times the fast corner at 0.88 times, so its data
# arrives earlier there: in run R26 the rounds left 0.05 ns of hold, where sign-off's fast corner
# read +0.001 ns at a block buffer's data pin and flat timing -0.014 ns from in0_valid into
# u_ch0_buffer.beat_valid. On R26's routed top the flow read +0.070 and +0.055 ns on those paths.
# R26's engine read +0.017 ns at sign-off's fast corner, at a link macro's address pin.
# This step times the fast corner on the same extraction at 0.88 times (ECO_FAST_SPEF, the SPEF with
# its capacitance unit changed) and repairs hold to ECO_HOLD_MARGIN.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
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
# The first try of this step (margin 0.12 ns on the slow-scale extraction alone) stopped with
# GRT-0232, routing congestion too high, inside the repair once about 370 buffers were in; its cause
# was not found. Congestion is therefore allowed in the incremental global route, and the detailed
# router and sign-off's DRC and LVS judge the result.
remove_fillers
global_route -start_incremental -allow_congestion
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# The repair can leave endpoints under the margin (RSZ-0064): at the top's first hold stage, in
# trial R27, the scan input scan_in[28] into u_reg_clock_reset_sync.release_n's SCD stayed at
# +0.044 ns, and flat timing read -0.007 ns there in shift mode. Each such pin takes a delay cell
# of its own ahead of it, and the cell is taken out again if the pin's setup slack then falls
# under SETUP_SLACK_MARGIN. The slack is measured with the cell in place because a fixed allowance
# misjudges it: in run R31 that SCD had 0.960 ns of setup against the clk to reg_clk crossing bound,
# so a rule of one nanosecond kept the cell out, and with the cell it keeps 0.38 ns.
# The paths are read out before any other timing query, which would leave them stale. The
# extraction is read again first: the repair times what it changed on the global router's
# estimates and leaves those in place of the extracted parasitics, and so read, trial R33t's second
# pass saw u_link1.u_macro/B_DIN[4] at +0.060 ns after a repair that changed nothing, where the
# extraction and sign-off read +0.028 ns (R31: +0.031 ns); replayed with the extraction read again,
# that pin and B_DIN[17] (+0.038 ns) get delay cells and keep over 4.5 ns of setup.
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)
set leftovers {}
foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
    -slack_max $::env(ECO_HOLD_MARGIN) -sort_by_slack] {
    lappend leftovers [get_full_name [get_property $path endpoint]] [get_property $path slack]
}
foreach {pin_name hold} $leftovers {
    set pin [get_pins -quiet $pin_name]
    if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
    }
    set cell [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -buffer_name eco_hold_delay_ -net_name eco_hold_delay_net_]
    # remove_buffers without an argument strips every buffer, the clock tree's too
    if {[llength $cell] != 1} {
        utl::error FLW 964 "$pin_name: insert_buffer returned no single delay cell"
    }
    set name [get_full_name $cell]
    set setup [get_property $pin slack_max]
    if {$setup < $::env(SETUP_SLACK_MARGIN)} {
        remove_buffers $cell
        utl::warn FLW 962 "$pin_name: hold [format %.3f $hold] ns, setup [format %.3f $setup] ns with a delay cell, none kept."
        continue
    }
    utl::info FLW 961 "$pin_name: hold [format %.3f $hold] ns, delay cell $name, setup [format %.3f $setup] ns."
}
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
global_route -end_incremental -allow_congestion

eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
