# Antenna diodes at the SRAMs' clock pins, in the clock tree stage, ahead of the tree's corrections
# and repair (flow/post_cts.tcl, flow/lzmf_engine/post_cts.tcl).
#
# The SRAM's own wire behind an input pin takes up to 41% of the antenna limit (flow/eco_diodes.tcl),
# so every SRAM input pin on the clock gets a diode of its own. Put in here, the diode is a load of
# the leaf net when the engine's tree is balanced, when the repair and the later stages time it,
# and when the clock network's cells are locked at the end of this stage; the routed diode stages
# then leave the clock nets alone. A pin that already has a diode within 30 um takes none.
source $::env(LZMF_ROOT)/flow/diodes.tcl
diode_init
set clock_diode_reach [expr {30 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set clock_diodes 0
set clock_diode_pins 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$iterm getIoType] ne "INPUT"} {
            continue
        }
        incr clock_diode_pins
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 1002 "[$inst getName]/[[$iterm getMTerm] getName]: no pin shape."
        }
        if {[diode_near $net $x $y $clock_diode_reach]} {
            continue
        }
        lassign [diode_pin_point $inst $x $y] px py
        diode_place cts_antenna_$clock_diodes $net $px $py
        incr clock_diodes
    }
}
utl::info FLW 1003 "$clock_diodes antenna diodes added at $clock_diode_pins SRAM clock pins."
