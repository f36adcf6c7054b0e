# Engine spares on a grid of about 290 by 220 um over the band, and two in the open east end.
# Twelve clusters keep the routed utilization within a point of 52%: runs with twenty and sixteen
# read 53.1% and 53.04%.
source $::env(FLOW_DIR)/spares.tcl

set sites {}
foreach row {0 1} y {320 540} {
    for {set column 0} {$column < 5} {incr column} {
        lappend sites band_${row}_$column [expr {150 + 290 * $column}] $y
    }
}
foreach {name x y} {east_0 1200 760 east_1 1390 760} {
    lappend sites $name $x $y
}
spares::insert $sites

# Diodes at the history macro's address bit 3 pins. A stricter count of the antenna rule than
# the kit's, which takes only diodes as protection, read 227.5 at a gate behind one of them in
# release 1.1, where the kit's count passed on the driver's diffusion.
set block [ord::get_db_block]
set history ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *u_history*u_macro [$inst getName]]} {
        set history $inst
    }
}
if {$history eq ""} {
    utl::error FLW 961 "no history macro for the antenna diodes"
}
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes {}
foreach pin {A_ADDR[3] A_BIST_ADDR[3]} {
    set iterm [$history findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        utl::error FLW 962 "history macro pin $pin has no net"
    }
    set name antenna_history_[string map {[ _ ] {}} $pin]
    set diode [odb::dbInst_create $block $diode_master $name]
    [$diode findITerm A] connect [$iterm getNet]
    set box [$iterm getBBox]
    $diode setLocation [$box xMin] [expr {[[$history getBBox] yMin] - 3 * [$diode_master getHeight]}]
    $diode setPlacementStatus PLACED
    lappend diodes $diode
}
global_connect
foreach diode $diodes {
    $diode setDoNotTouch true
}
utl::info FLW 963 "[llength $diodes] antenna diodes at the history macro's address pins"
