# TopMetal1 from every engine strap to the ring and across the gaps that the grid leaves
# pdngen stops the core straps short of each engine's edge and makes none between the south
# engines and the ring, so the south taps reached the grid only at the ring's corners. Each
# engine strap gets TopMetal1 down to its rail's south ring bar (south row), across the channel
# (south row to north row) and into the band (north row), with TopVia2 cuts onto the ring bar.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set metal [$tech findLayer TopMetal1]
set bar_layer [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set overlap [expr {2 * $dbu}]
set band_reach [expr {12 * $dbu}]
set cut_pitch [expr {round(1.96 * $dbu)}]
set cut_margin [expr {round(0.95 * $dbu)}]
# Each engine strap is overlaid by top TopMetal1 4 um wider a side (14 um in all), since the
# drop at the top is the current's way north along these straps (run record R18, section IR
# drop). The primaries' straps over the checkers' pin spans stay 6 um wide: the checker nets
# that go straight up take TopMetal1 there (Floorplan and clocking, Routing budget).
set widen [expr {4 * $dbu}]
set span_margin [expr {12 * $dbu}]

proc strap_boxes {inst pin layer} {
    set boxes {}
    foreach shape [[$inst findITerm $pin] getGeometries] {
        lassign $shape shape_layer rect
        if {$shape_layer eq $layer && [$rect dy] > [$rect dx]} {
            lappend boxes $rect
        }
    }
    return $boxes
}

set engines {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzmf_engine"} {
        lappend engines $inst
    }
}
# x spans of the south engines' north-edge signal pins, which the checker nets leave from
set spans {}
foreach engine $engines {
    set box [$engine getBBox]
    if {[$box yMin] != [$core yMin]} continue
    set x0 {}
    set x1 {}
    foreach iterm [$engine getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        foreach shape [$iterm getGeometries] {
            set rect [lindex $shape 1]
            if {[$rect yMax] != [$box yMax]} continue
            set x0 [expr {$x0 eq "" ? [$rect xMin] : min($x0, [$rect xMin])}]
            set x1 [expr {$x1 eq "" ? [$rect xMax] : max($x1, [$rect xMax])}]
        }
    }
    if {$x0 eq ""} {
        utl::error FLW 914 "[$engine getName] has no signal pin on its north edge"
    }
    lappend spans [expr {$x0 - $span_margin}] [expr {$x1 + $span_margin}]
}
if {[llength $spans] != 4} {
    utl::error FLW 915 "expected two south engines with north-edge pins, found [expr {[llength $spans] / 2}]"
}

set added 0
set widened 0
set kept_narrow 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]

    # South ring bar of this rail: its lowest TopMetal2 wire below the core
    set bar {}
    foreach old [$net getSWires] {
        foreach box [$old getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $bar_layer || [$box yMax] > [$core yMin]} continue
            if {$bar eq "" || [$box yMin] < [lindex $bar 0]} {
                set bar [list [$box yMin] [$box yMax]]
            }
        }
    }
    if {$bar eq ""} {
        utl::error FLW 912 "no south ring bar on TopMetal2 for $net_name"
    }
    lassign $bar bar_y0 bar_y1

    foreach engine $engines {
        set box [$engine getBBox]
        set south_row [expr {[$box yMin] == [$core yMin]}]
        foreach rect [strap_boxes $engine $net_name $metal] {
            set x0 [$rect xMin]
            set x1 [$rect xMax]
            set centre [expr {($x0 + $x1) / 2}]
            set over_span 0
            foreach {span_x0 span_x1} $spans {
                if {!$south_row && $centre >= $span_x0 && $centre <= $span_x1} {
                    set over_span 1
                }
            }
            if {[$rect dy] < [$box getDY] / 2} {
                # Short end boxes of the pins are not straps
            } elseif {$over_span} {
                incr kept_narrow
            } else {
                odb::dbSBox_create $swire $metal [expr {$x0 - $widen}] [$rect yMin] [expr {$x1 + $widen}] \
                    [$rect yMax] STRIPE
                incr widened
            }
            if {$south_row} {
                # Down to the ring bar, with cuts where they overlap
                odb::dbSBox_create $swire $metal $x0 $bar_y0 $x1 [expr {[$rect yMin] + $overlap}] STRIPE
                for {set y [expr {$bar_y0 + $cut_margin}]} {$y <= $bar_y1 - $cut_margin} {incr y $cut_pitch} {
                    for {set x [expr {$x0 + $cut_margin}]} {$x <= $x1 - $cut_margin} {incr x $cut_pitch} {
                        odb::dbSBox_create $swire $cut $x $y STRIPE
                    }
                }
                # Across the channel to the north engine's strap
                set north_y [expr {[$rect yMax] + round($::env(TOP_CHANNEL_Y) * $dbu)}]
                odb::dbSBox_create $swire $metal $x0 [expr {[$rect yMax] - $overlap}] $x1 [expr {$north_y + $overlap}] STRIPE
            } else {
                # Into the band, over the start of the band's own strap
                odb::dbSBox_create $swire $metal $x0 [expr {[$rect yMax] - $overlap}] $x1 [expr {[$rect yMax] + $band_reach}] STRIPE
            }
            incr added
        }
    }
}
utl::info FLW 913 "TopMetal1 continued at $added engine straps; $widened overlaid\
    [expr {$widen / $dbu}] um wider a side, $kept_narrow over the checkers' pin spans left as they are."
