# Engine views for the top: one Liberty view a session, and the abstract LEF

set corner $::env(ABSTRACT_CORNER)
set views $::env(VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Views of the corner. This session loads no other corner, because with several loaded the fast
# view takes the slow corner's clock to output and hides hold misses at the top.
set suffixes {slow {1p08V_125C 1p08V_125C} typ {1p20V_25C 1p20V_25C} fast {1p32V_m40C 1p32V_m55C}}
lassign [dict get $suffixes $corner] cell_suffix sram_suffix
set cells $platform/lib/sg13g2_stdcell_${corner}_$cell_suffix.lib
set sram_suffix ${corner}_$sram_suffix
define_corners $corner
read_liberty -corner $corner $cells
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_512x16_c2_bm_bist} {
    read_liberty -corner $corner $sram/lib/${macro}_$sram_suffix.lib
}
read_db $::env(ABSTRACT_ODB)
source $platform/setRC.tcl

# Constraints without the clock port's driver, which write_timing_model would count into every arc
set clock_port_driver 0
source constraints/lzmf_engine.sdc
set_clock_latency -source 0 [all_clocks]

# A routed engine is timed on its extracted parasitics and its built tree, so that the view
# carries the internal clock insertion that the top balances against
set spef [file rootname $::env(ABSTRACT_ODB)].spef
if {[file exists $spef]} {
    read_spef $spef
    set_propagated_clock [all_clocks]
} else {
    estimate_parasitics -placement
}
write_timing_model -library_name lzmf_engine_$corner $views/lzmf_engine_$corner.lib

if {$corner ne "slow"} {
    exit
}

# Abstract LEF
# Our own, not write_abstract_lef: that blocks all of TopMetal1, which the top needs between the
# engine's straps for the checkers' signals. Here TopMetal1 holds only the straps, as pins.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
proc microns {box} {
    global dbu
    return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}

set lef [open $views/lzmf_engine.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO lzmf_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN lzmf_engine 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]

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
            if {$use eq "SIGNAL"} {
                lappend openings $layer $box
            }
        }
        puts $lef "    END"
    }
    puts $lef "  END [$bterm getName]"
}

# Obstruction: the whole block on Metal1 to Metal5, less an opening at each signal pin on its own
# layer. The opening widens the pin by the layer's spacing along the edge and leaves the block
# outward, but never reaches inward, where the engine's own wire joins the pin: with a window all
# round, a top wire was routed onto that wire (run R12, LVS).
proc pin_opening {box die spacing} {
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    if {$y1 == [$die yMax] || $y0 == [$die yMin]} {
        set x0 [expr {$x0 - $spacing}]
        set x1 [expr {$x1 + $spacing}]
    } else {
        set y0 [expr {$y0 - $spacing}]
        set y1 [expr {$y1 + $spacing}]
    }
    return [odb::newSetFromRect $x0 $y0 $x1 $y1]
}

puts $lef "  OBS"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    puts $lef "    LAYER $layer ;"
    set spacing [[[ord::get_db_tech] findLayer $layer] getSpacing]
    set shapes [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    foreach {pin_layer box} $openings {
        if {$pin_layer eq $layer} {
            set shapes [odb::subtractSet $shapes [pin_opening $box $die $spacing]]
        }
    }
    foreach rect [odb::getRectangles $shapes] {
        puts $lef "      RECT [microns $rect] ;"
    }
}
puts $lef "  END\nEND lzmf_engine\n\nEND LIBRARY"
close $lef
