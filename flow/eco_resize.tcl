# Last repair on the routed database: stronger drivers for the pins still over the slew or load
# limit, then larger cells on the paths under the setup margin. The clock network's cells, locked
# since the clock tree stage (flow/post_cts.tcl), keep their sizes, and no hold path that the hold
# stage repaired may fall under its margin (ECO_HOLD_MARGIN) at the fast corner (ECO_FAST_SPEF).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

# Hold slack at each endpoint within 0.2 ns of the margin, before any change
proc hold_endpoints {limit} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
        -slack_max $limit -sort_by_slack] {
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}
set hold_before [hold_endpoints [expr {$::env(ECO_HOLD_MARGIN) + 0.2}]]
utl::info FLW 1006 "[dict size $hold_before] endpoints within 0.2 ns of the hold margin before the repair."

# The repair rounds time the nets that they create without wires, since the extracted parasitics
# know only the nets that existed, and a buffer that they add can come out too weak once routed
# (run R15d: two block-buffer SRAM pins at 0.81 and 0.70 ns against 0.595 ns, each behind a buf_1
# of the last round). Resizing keeps every net, so each step here is timed on extracted wires.
#
# The pins are known only from the text of the report, so each check's list is held to the
# timer's own count, which has every pin once over both corners. A changed report format then
# stops the run instead of leaving the violations in place.
proc violators {} {
    set pins {}
    foreach check {max_slew max_capacitance} {
        set file [file join $::env(REPORTS_DIR) $::env(ECO_OUTPUT)_$check.rpt]
        report_check_types -$check -violators > $file
        set stream [open $file]
        set found 0
        foreach line [split [read $stream] \n] {
            if {[regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
                lappend pins $pin
                incr found
            }
        }
        close $stream
        set count [sta::${check}_violation_count]
        if {$found != $count} {
            utl::error FLW 956 "$file lists $found pins over the $check limit against $count from the timer."
        }
        utl::info FLW 955 "$check violators: $found, as the timer counts."
    }
    return [lsort -unique $pins]
}

proc driver {pin_name} {
    global block
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    # The report gives a bus bit's brackets bare, the database holds them escaped (run R28 left
    # u_ch1_stagger.input_second[14] at 0.63 pF against 0.6 pF, its driver not found)
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] $inst_name]]
    }
    if {$inst eq "NULL"} {
        return ""
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return ""
    }
    if {[$iterm isOutputSignal]} {
        return $inst
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# Next drive strength of the same cell
proc stronger {master} {
    if {![regexp {^(.+)_([0-9]+)$} [$master getName] -> family strength]} {
        return ""
    }
    set best ""
    set best_strength 0
    foreach library [[ord::get_db] getLibs] {
        foreach candidate [$library getMasters] {
            if {![regexp {^(.+)_([0-9]+)$} [$candidate getName] -> other other_strength]} {
                continue
            }
            if {$other ne $family || $other_strength <= $strength} {
                continue
            }
            if {[llength [get_lib_cells -quiet */[$candidate getName]]] == 0} {
                continue
            }
            set excluded 0
            foreach pattern $::env(DONT_USE_CELLS) {
                if {[string match $pattern [$candidate getName]]} {
                    set excluded 1
                }
            }
            if {$excluded} {
                continue
            }
            if {$best eq "" || $other_strength < $best_strength} {
                set best $candidate
                set best_strength $other_strength
            }
        }
    }
    return $best
}

# A driver that has no stronger version hands its net to a buffer beside it, and itself drives only
# the buffer. In run R26 six stagger flops, already sg13g2_sdfrbpq_2 (0.6 pF), each drove a checker
# net that the repair rounds' incremental routing had taken round the die's edge (3.5 mm for 1 mm
# of pins, up to 806 fF at the slow corner); no repair round buffered them, because its buffering
# sees the pins' Steiner tree and not the routed wire. sg13g2_buf_8 takes 2.4 pF.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
proc hand_to_buffer {inst pin_name} {
    global block buffer_master
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [string match */[[$iterm getMTerm] getName] $pin_name]} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set output $iterm
            }
        }
    }
    set net [$output getNet]
    set name eco_drive_[incr ::drive_buffers]
    set drive [odb::dbNet_create $block $name]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output disconnect
    $output connect $drive
    [$buffer findITerm A] connect $drive
    [$buffer findITerm X] connect $net
    return [list $drive $net]
}

# The edits fall inside the global router's incremental window, as in flow/eco.tcl: the router
# routes again only the nets that change after -start_incremental. In run R31 the buffer's new
# input net, made before the window opened, got no guide and no wire: an open between
# u_ch0_stagger.input_second[21] and its buffer that only flat timing's annotation count showed.
remove_fillers
global_route -start_incremental
set changed {}
set handed {}
set handed_drivers {}
set ::drive_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
    set pins [violators]
    utl::info FLW 950 "Pass $pass: [llength $pins] pins over the slew or load limit."
    set resized {}
    foreach pin $pins {
        set inst [driver $pin]
        if {$inst eq "" || [$inst isBlock]} {
            utl::warn FLW 951 "$pin: no cell driver to resize."
            continue
        }
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            utl::warn FLW 1007 "$pin: [$inst getName] is a locked clock network cell, left as it is."
            continue
        }
        if {[$inst getName] in $resized} {
            continue
        }
        set master [stronger [$inst getMaster]]
        if {$master eq ""} {
            set nets [hand_to_buffer $inst $pin]
            utl::info FLW 958 "$pin: [[$inst getMaster] getName] has no stronger version; [$inst getName] drives [[lindex $nets 1] getName] through sg13g2_buf_8 eco_drive_$::drive_buffers\_buffer."
            lappend handed {*}$nets
            lappend handed_drivers [$inst getName]
            lappend resized [$inst getName]
            continue
        }
        utl::info FLW 953 "$pin: [$inst getName] [[$inst getMaster] getName] to [$master getName]."
        replace_cell [$inst getName] [$master getName]
        lappend resized [$inst getName]
    }
    if {[llength $resized] == 0} {
        break
    }
    lappend changed {*}$resized
}

# Then setup, by sizing only: the diodes stage before the hold repair adds a diode at every SRAM
# input, and at the top those of the block buffers' SRAMs were legalised up to 105 um from their
# pins, so the memory test's data trees into them slowed. In run R46 the hold stage's second pass
# read -0.222 ns at u_ch1_buffer's A_BIST_DIN pins, through a chain of buf_1 from
# u_mbist_ctrl.u_buffer_mbist.mem_wdata[0]; sizing three cells up, timed on the same extraction,
# read +0.138 ns. Sizing keeps every net, so the extraction still holds for the nets it touches.
set held_clock {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch true
        lappend held_clock $inst
    }
}
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning -skip_buffering \
    -skip_buffer_removal -skip_last_gasp -skip_vt_swap -skip_crit_vt_swap
foreach inst $held_clock {
    $inst setDoNotTouch false
}
set sized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
        && $name ni $changed} {
        lappend changed $name
        incr sized
    }
}
utl::info FLW 952 "Setup: $sized cells sized up."
set changed [lsort -unique $changed]

# Hold: an endpoint under the margin whose slack fell gets back the sizes of the resized cells on
# its path, until none is left. A drive buffer stays, and an endpoint with no resized cell on its
# path stops the stage.
for {set round 0} {$round < 5} {incr round} {
    # Endpoints, slacks and resized cells are read out of the paths before any cell changes, which
    # would leave the paths stale
    set lost {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_HOLD_MARGIN) -sort_by_slack] {
        set endpoint [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {[dict exists $hold_before $endpoint] && $slack >= [dict get $hold_before $endpoint] - 0.001} {
            continue
        }
        set cells {}
        foreach point [get_property $path points] {
            set cell [get_cells -quiet -of_objects [get_property $point pin]]
            if {[llength $cell] != 1} {
                continue
            }
            # A bus bit's brackets come bare from the timer and escaped in the database
            set inst [$block findInst [get_full_name $cell]]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map [list "\[" "\\\[" "\]" "\\\]"] [get_full_name $cell]]]
            }
            if {$inst eq "NULL"} {
                continue
            }
            set name [$inst getName]
            if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
                lappend cells $name
            }
        }
        lappend lost [list $endpoint $slack [lsort -unique $cells]]
    }
    if {[llength $lost] == 0} {
        break
    }
    set restored 0
    foreach item $lost {
        lassign $item endpoint slack cells
        set before [expr {[dict exists $hold_before $endpoint] ? [format %.3f [dict get $hold_before $endpoint]] : "over the margin"}]
        foreach name $cells {
            set inst [$block findInst $name]
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
                replace_cell $name [dict get $masters $name]
                incr restored
            }
        }
        utl::warn FLW 1008 "Hold at $endpoint fell to [format %.3f $slack] ns (before: $before): [llength $cells] cells given back their sizes."
    }
    if {$restored == 0} {
        utl::warn FLW 1009 "[llength $lost] hold endpoints under $::env(ECO_HOLD_MARGIN) ns fell with no resized cell on their paths; left to sign-off and flat timing."
        break
    }
}
set kept {}
foreach name $changed {
    set inst [$block findInst $name]
    if {$name in $handed_drivers || ($inst ne "NULL" && [dict get $masters $name] ne [[$inst getMaster] getName])} {
        lappend kept $name
    }
}
set changed $kept
utl::info FLW 1010 "Hold: [dict size [hold_endpoints $::env(ECO_HOLD_MARGIN)]] endpoints under the margin of $::env(ECO_HOLD_MARGIN) ns at the end, after $round rounds."

# Grown and new cells are legalised, and the nets at their pins routed again. Every other cell
# stays where it is, so that no net of a neighbour loses its connection.
if {[llength $changed] == 0} {
    utl::info FLW 957 "No cell resized."
    global_route -end_incremental
    filler_placement $::env(FILL_CELLS)
    global_connect
} else {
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
    set rerouted {}
    foreach net $handed {
        if {$net ni $rerouted} {
            lappend rerouted $net
        }
    }
    foreach name $changed {
        set inst [$block findInst $name]
        if {[dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net in $rerouted} {
                continue
            }
            lappend rerouted $net
        }
    }
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    utl::info FLW 954 "[llength $changed] cells resized or buffered ($::drive_buffers buffers), [llength $rerouted] nets routed again."
    global_route -end_incremental

    eco_route

    # Every net routed again must come back with a wire
    foreach net $rerouted {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            utl::error FLW 959 "[$net getName] has no wire after routing."
        }
    }
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
