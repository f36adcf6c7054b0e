# Liberty view of lzmf_top at one corner, and its abstract LEF with the slow one

set corner $::env(HANDOFF_CORNER)
set handoff_corners [list $corner]
source scripts/handoff/corners.tcl
read_db $::env(HANDOFF_ODB)

# Constraints without the clock ports' drivers, which write_timing_model would count into every
# arc. One corner a session, because with several loaded every view takes the slow corner's clock
# to output.
set clock_port_driver 0
source constraints/lzmf_top.sdc
set_clock_latency -source 0 [all_clocks]

read_spef $::env(HANDOFF_DIR)/lzmf_top_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name lzmf_top_$corner $::env(HANDOFF_DIR)/lzmf_top_$corner.lib

if {$corner ne "slow"} {
    exit
}

# Abstract LEF: the whole die is blocked on every routing layer, less a window 1 um round each
# pin on its own layer, as in the engine's abstract. write_abstract_lef would block only the
# extent of the shapes and lay its blockage over the pins.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set lef [open $::env(HANDOFF_DIR)/lzmf_top.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO lzmf_top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN lzmf_top 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

# Pins
set openings {}
foreach bterm [$block getBTerms] {
    set type [$bterm getSigType]
    set use [expr {$type eq "POWER" ? "POWER" : $type eq "GROUND" ? "GROUND" : "SIGNAL"}]
    set direction [expr {$use ne "SIGNAL" ? "INOUT" : [$bterm getIoType]}]
    puts $lef "  PIN [$bterm getName]\n    DIRECTION $direction ;\n    USE $use ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            puts $lef "      LAYER $layer ;\n        RECT [microns $box] ;"
            lappend openings $layer $box
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
}

# Obstruction
puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    puts $lef "    LAYER $layer ;"
    set shapes [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach {pin_layer box} $openings {
        if {$pin_layer eq $layer} {
            set window [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set shapes [odb::subtractSet $shapes [odb::bloatSet $window [expr {int($dbu)}]]]
        }
    }
    foreach rect [odb::getRectangles $shapes] {
        puts $lef "      RECT [microns $rect] ;"
    }
}
puts $lef "  END\nEND lzmf_top\n\nEND LIBRARY"
close $lef
