# Tie pairs of the IDCODE version (u_revision), one pair a bit
namespace eval revision {}

proc revision::cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match u_revision.* [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] != 8} {
        utl::error FLW 970 "revision: [llength $cells] tie cells, 8 expected"
    }
    return [lsort -command revision::by_name $cells]
}

proc revision::by_name {first second} {
    return [string compare [$first getName] [$second getName]]
}

# dont_touch on the cells and on the nets that they drive
proc revision::hold {state} {
    foreach inst [revision::cells] {
        $inst setDoNotTouch $state
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch $state
            }
        }
    }
}

# Side by side in one row, fixed for the placers, west of the point (x, y) in microns. The
# placers never flip a fixed cell, so each takes its row's orientation here: in a flipped row an
# R0 tie cell put VDD on the VSS rail (a short, on a stand-in routed top).
proc revision::place {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set first_row [lindex [$block getRows] 0]
    set site_width [[$first_row getSite] getWidth]
    set row_height [[$first_row getSite] getHeight]
    set origin_y [lindex [$first_row getOrigin] 1]
    set cells [revision::cells]
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set cursor [expr {int(round(($x * $dbu - $width) / double($site_width))) * $site_width}]
    set row_y [expr {$origin_y + int(round(($y * $dbu - $origin_y) / double($row_height))) * $row_height}]
    set orient ""
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x origin
        set row_box [$row getBBox]
        if {$origin == $row_y && [$row_box xMin] <= $cursor && $cursor + $width <= [$row_box xMax]} {
            set orient [$row getOrient]
        }
    }
    if {$orient eq ""} {
        utl::error FLW 973 "revision: no row holds the tie cells at y [expr {$row_y / double($dbu)}] um"
    }
    foreach inst $cells {
        $inst setOrient $orient
        $inst setLocation $cursor $row_y
        $inst setPlacementStatus FIRM
        incr cursor [[$inst getMaster] getWidth]
    }
    utl::info FLW 971 [format "revision: %d tie cells at (%.2f, %.2f) um, %s" [llength $cells] \
        [expr {($cursor - $width) / double($dbu)}] [expr {$row_y / double($dbu)}] $orient]
}
