# Spare cell clusters for metal-only changes
#
# Every spare is named spare_*, which the scan stitch and the chain checks skip. Inputs are
# tied through the cluster's own tie cells and outputs are left open. The supply pins are
# joined before dont_touch is set, because global_connect skips dont_touch cells. The flops
# stay free, since a dont_touch flop stops the clock tree builder, and their clock pins are tied
# so that the tree never reaches them.

namespace eval spares {
    variable prefix spare_
    variable cells {
        nand_0 sg13g2_nand2_1 nand_1 sg13g2_nand2_1
        nor_0 sg13g2_nor2_1 nor_1 sg13g2_nor2_1
        inv_0 sg13g2_inv_1 inv_1 sg13g2_inv_1
        buf_0 sg13g2_buf_2 buf_1 sg13g2_buf_2
        mux_0 sg13g2_mux2_1 andor_0 sg13g2_a21o_1 xor_0 sg13g2_xor2_1
        flop_0 sg13g2_sdfrbpq_1 flop_1 sg13g2_sdfrbpq_1
    }
    variable flop_pins_high {RESET_B}
}

proc spares::is_spare {inst} {
    return [string match "${::spares::prefix}*" [$inst getName]]
}

# One cluster, its cells side by side along the row at (x, y) microns
proc spares::cluster {name x y} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set origin_y [lindex [$row getOrigin] 1]
    set cursor [expr {int(round($x * $dbu / double($site_width))) * $site_width}]
    set row_y [expr {$origin_y + int(round(($y * $dbu - $origin_y) / double($row_height))) * $row_height}]

    set low_tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] ${::spares::prefix}${name}_tie_low]
    set high_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] ${::spares::prefix}${name}_tie_high]
    set low_net [odb::dbNet_create $block ${::spares::prefix}${name}_low]
    set high_net [odb::dbNet_create $block ${::spares::prefix}${name}_high]
    [$low_tie findITerm L_LO] connect $low_net
    [$high_tie findITerm L_HI] connect $high_net

    set members [list $low_tie $high_tie]
    foreach {role master} $::spares::cells {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${::spares::prefix}${name}_$role]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] in $::spares::flop_pins_high} {
                $iterm connect $high_net
            } else {
                $iterm connect $low_net
            }
        }
        lappend members $inst
    }

    foreach inst $members {
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus PLACED
        incr cursor [[$inst getMaster] getWidth]
    }
    return $members
}

# Clusters at the given points, then the supply, then dont_touch on the gates and ties
proc spares::insert {sites} {
    set members {}
    set area 0.0
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach {name x y} $sites {
        lappend members {*}[spares::cluster $name $x $y]
    }
    global_connect
    set held 0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        if {[string match sg13g2_sdf* [$master getName]]} continue
        $inst setDoNotTouch true
        incr held
    }
    utl::info FLW 960 [format "spares: %d clusters, %d cells (%d held by dont_touch), %.1f um2" \
        [expr {[llength $sites] / 3}] [llength $members] $held $area]
}
