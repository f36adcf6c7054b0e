# Antenna diodes where nets cross an engine's edge
# The engine abstract has no antenna figures, so the router cannot see the gate area behind an
# engine input or the diffusion behind an engine output. We put a diode beside every engine input
# and beside every gate that an engine output drives, then legalise.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]

proc add_diode {block master net x y} {
    set diode [odb::dbInst_create $block $master "engine_antenna_$::engine_antenna_count"]
    incr ::engine_antenna_count
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    odb::dbITerm_connect [$diode findITerm A] $net
}

set ::engine_antenna_count 0
foreach engine [$block getInsts] {
    if {[[$engine getMaster] getName] ne "lzmf_engine"} {
        continue
    }
    foreach iterm [$engine getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
            lassign [$iterm getAvgXY] found x y
            add_diode $block $diode_master $net $x $y
            continue
        }
        foreach sink [$net getITerms] {
            set inst [$sink getInst]
            if {[$sink getIoType] ne "INPUT" || [[$inst getMaster] isBlock]} {
                continue
            }
            lassign [$inst getLocation] x y
            add_diode $block $diode_master $net $x $y
        }
    }
}
utl::info FLW 910 "Added $::engine_antenna_count antenna diodes at the engines' pins."

global_connect
detailed_placement
check_placement
