# Supply taps: five TopMetal2 pins per rail, 20 um long and 12 um deep, on the south bars of the
# core ring. The bars are 10.5 um wide and 5 um apart (pdn.tcl); each tap is drawn in metal as well,
# flush with its bar's edge away from the other rail and 1.5 um deeper than the bar towards it, so
# that the taps keep release 1.3's boxes (integration notes, Power). The two rails' taps face each
# other 2.0 um apart over 20 um, a run that the kit's wide-line space (TM2.bR, over 50 um) leaves out.

source $::env(FLOW_DIR)/lzmf_top/straps.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set layer [[ord::get_db_tech] findLayer TopMetal2]
set tap_length [expr {int(20.0 * $dbu)}]
set tap_depth [expr {int(12.0 * $dbu)}]
# Tap shapes on the 5 nm manufacturing grid (run R12 had them at a fifth of the core width)
set grid [expr {int(0.005 * $dbu)}]

# South bar of each rail: its lowest TopMetal2 wire
set bars [dict create]
foreach name {VDD VSS} {
    set south {}
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box yMax] > [$core yMin]} continue
            if {$south eq "" || [$box yMin] < [$south yMin]} {
                set south $box
            }
        }
    }
    if {$south eq ""} {
        utl::error FLW 904 "no ring on TopMetal2 south of the core for $name"
    }
    dict set bars $name $south
}

foreach {name type other} {VDD POWER VSS VSS GROUND VDD} {
    set net [$block findNet $name]
    set south [dict get $bars $name]
    if {[$south yMin] < [[dict get $bars $other] yMin]} {
        set y0 [$south yMin]
        set y1 [expr {$y0 + $tap_depth}]
    } else {
        set y1 [$south yMax]
        set y0 [expr {$y1 - $tap_depth}]
    }

    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType $type
    $bterm setIoType INOUT
    $bterm setSpecial

    set swire [odb::dbSWire_create $net ROUTED]
    set span [expr {[$core dx] / 5}]
    for {set tap 0} {$tap < 5} {incr tap} {
        set x [expr {[$core xMin] + $tap * $span + $span / 2 - $tap_length / 2}]
        set x [expr {$x / $grid * $grid}]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x $y0 [expr {$x + $tap_length}] $y1
        $bpin setPlacementStatus FIRM
        odb::dbSBox_create $swire $layer $x $y0 [expr {$x + $tap_length}] $y1 STRIPE
    }
}

source $::env(FLOW_DIR)/lzmf_top/column_stacks.tcl
