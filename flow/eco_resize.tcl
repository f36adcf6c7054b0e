# Last repair on the routed database: stronger drivers for the pins still over the slew or load limit
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
read_spef $::env(ECO_SPEF)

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
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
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

set changed {}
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
        if {[$inst getName] in $resized} {
            continue
        }
        set master [stronger [$inst getMaster]]
        if {$master eq ""} {
            utl::warn FLW 952 "$pin: [[$inst getMaster] getName] has no stronger version."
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
set changed [lsort -unique $changed]

# Grown cells are legalised, and the nets at their pins routed again
if {[llength $changed] == 0} {
    utl::info FLW 957 "No cell resized."
} else {
    remove_fillers
    global_route -start_incremental
    detailed_placement
    check_placement
    set rerouted {}
    foreach name $changed {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || $net in $rerouted} {
                continue
            }
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            lappend rerouted $net
        }
    }
    utl::info FLW 954 "[llength $changed] cells resized, [llength $rerouted] nets routed again."
    global_route -end_incremental

    eco_route
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
