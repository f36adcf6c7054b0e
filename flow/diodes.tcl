# Antenna diodes placed on free sites, shared by the clock tree stage (flow/clock_diodes.tcl) and
# the routed diode stages (flow/eco_diodes.tcl).
#
# A diode goes on the free site nearest to the point it is meant for, and no other cell moves: the
# clock tree and the repaired hold paths keep their cells where the stage found them. The detailed
# placer cannot do this, because with the other cells locked it considers none of the new diodes
# (trial R45's engine: "Total cells: 0", then DPL-0033 from check_placement). The free sites are
# therefore taken from the rows here: a site is taken when any placed cell, a macro with its halo,
# or a placement blockage covers it. check_placement judges the result.
#
# diode_init finds the master and the rows and marks what is taken; diode_place adds one diode.

proc diode_init {} {
    set ::diode_block [ord::get_db_block]
    set ::diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    if {$::diode_master eq "NULL"} {
        utl::error FLW 948 "No master sg13g2_antennanp."
    }
    set rows [$::diode_block getRows]
    if {[llength $rows] == 0} {
        utl::error FLW 949 "No placement rows."
    }
    set ::diode_width [$::diode_master getWidth]
    set ::diode_row_height [[[lindex $rows 0] getSite] getHeight]
    set ::diode_rows [dict create]
    set ::diode_rows_at [dict create]
    set ::diode_taken [dict create]
    set index 0
    foreach row $rows {
        set box [$row getBBox]
        dict set ::diode_rows $index [list [$box yMin] [$box xMin] [$box xMax] \
            [[$row getSite] getWidth] [$row getOrient]]
        dict lappend ::diode_rows_at [$box yMin] $index
        dict set ::diode_taken $index {}
        incr index
    }
    set ::diode_row_ys [lsort -integer [dict keys $::diode_rows_at]]
    foreach inst [$::diode_block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
            continue
        }
        set box [$inst getBBox]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        set halo [$inst getHalo]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
        }
        diode_take $x0 $y0 $x1 $y1
    }
    foreach blockage [$::diode_block getBlockages] {
        set box [$blockage getBBox]
        diode_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    dict for {index spans} $::diode_taken {
        dict set ::diode_taken $index [lsort -integer -index 0 $spans]
    }
}

# Marks the box [x0, x1) x [y0, y1) as taken in every row that it overlaps
proc diode_take {x0 y0 x1 y1} {
    set h $::diode_row_height
    set i [expr {max(0, [lsearch -sorted -integer -bisect $::diode_row_ys [expr {$y0 - $h}]])}]
    for {} {$i < [llength $::diode_row_ys]} {incr i} {
        set y [lindex $::diode_row_ys $i]
        if {$y >= $y1} {
            break
        }
        if {$y + $h <= $y0} {
            continue
        }
        foreach index [dict get $::diode_rows_at $y] {
            dict lappend ::diode_taken $index [list $x0 $x1]
        }
    }
}

# The free site nearest to (x, y) in one row, as {cost x}, or {} if the row has no room
proc diode_row_spot {index x y} {
    lassign [dict get $::diode_rows $index] row_y row_x0 row_x1 site
    set width $::diode_width
    set best {}
    set start $row_x0
    foreach span [concat [dict get $::diode_taken $index] [list [list $row_x1 $row_x1]]] {
        lassign $span taken0 taken1
        # Free from start to taken0, on the site grid
        set lo [expr {$row_x0 + (($start - $row_x0 + $site - 1) / $site) * $site}]
        set hi [expr {$row_x0 + (($taken0 - $row_x0) / $site) * $site - $width}]
        if {$hi >= $lo} {
            set sx [expr {min(max($x, $lo), $hi)}]
            set sx [expr {$row_x0 + (($sx - $row_x0) / $site) * $site}]
            if {$sx < $lo} {
                set sx $lo
            }
            set cost [expr {abs($sx - $x) + abs($row_y - $y)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $sx]
            }
        }
        if {$taken1 > $start} {
            set start $taken1
        }
    }
    return $best
}

# A diode named NAME on NET, on the free site nearest to (x, y); returns the instance
proc diode_place {name net x y} {
    set best {}
    set best_index {}
    # Rows outward from y, nearest first, until a row lies farther than the best spot found
    set ys $::diode_row_ys
    set up [expr {max(0, [lsearch -sorted -integer -bisect $ys $y])}]
    set down [expr {$up - 1}]
    while {$up < [llength $ys] || $down >= 0} {
        set up_distance [expr {$up < [llength $ys] ? abs([lindex $ys $up] - $y) : 1e18}]
        set down_distance [expr {$down >= 0 ? abs([lindex $ys $down] - $y) : 1e18}]
        if {$up_distance <= $down_distance} {
            set row_y [lindex $ys $up]
            set distance $up_distance
            incr up
        } else {
            set row_y [lindex $ys $down]
            set distance $down_distance
            incr down -1
        }
        if {$best ne "" && $distance >= [lindex $best 0]} {
            break
        }
        foreach index [dict get $::diode_rows_at $row_y] {
            set spot [diode_row_spot $index $x $y]
            if {$spot ne "" && ($best eq "" || [lindex $spot 0] < [lindex $best 0])} {
                set best $spot
                set best_index $index
            }
        }
    }
    if {$best eq ""} {
        utl::error FLW 1001 "No free site for antenna diode $name."
    }
    lassign [dict get $::diode_rows $best_index] row_y row_x0 row_x1 site orient
    set sx [lindex $best 1]
    set diode [odb::dbInst_create $::diode_block $::diode_master $name]
    $diode setOrient $orient
    $diode setLocation $sx $row_y
    $diode setPlacementStatus PLACED
    odb::dbITerm_connect [$diode findITerm A] $net
    # Every row at this height takes the site: the top has rows that share a height and overlap
    # (run R48's first top diode stage put four pairs of diodes on one another)
    diode_take $sx $row_y [expr {$sx + $::diode_width}] [expr {$row_y + $::diode_row_height}]
    foreach index [dict get $::diode_rows_at $row_y] {
        dict set ::diode_taken $index [lsort -integer -index 0 [dict get $::diode_taken $index]]
    }
    return $diode
}

# A diode on NET within REACH of (x, y)
proc diode_near {net x y reach} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $reach} {
            return 1
        }
    }
    return 0
}

# The point for a macro pin's diode: three rows out from the macro's edge nearest to the pin
proc diode_pin_point {inst x y} {
    set box [$inst getBBox]
    set mx0 [$box xMin]; set my0 [$box yMin]; set mx1 [$box xMax]; set my1 [$box yMax]
    set h $::diode_row_height
    set out [expr {3 * $h}]
    set edges [list [list [expr {$y - $my0}] $x [expr {$my0 - $out - $h}]] \
        [list [expr {$my1 - $y}] $x [expr {$my1 + $out}]] \
        [list [expr {$x - $mx0}] [expr {$mx0 - $out - $::diode_width}] $y] \
        [list [expr {$mx1 - $x}] [expr {$mx1 + $out}] $y]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}
