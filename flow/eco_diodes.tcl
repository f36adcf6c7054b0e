# Antenna diodes beside every input pin of a macro and beside every gate that a hardened block
# drives, on the routed database, then the router again on what changed.
#
# The router's antenna check (check_antennas) sees the nets up to a macro's pin, not the metal
# and gates inside it: an SRAM's own wire behind an input pin takes up to 41% of the limit, so a
# net that the router passes can break the limit on the GDS (make antenna-check, which counts a
# driver or diode only from the metal on which it joins the net). Each input pin of an SRAM on a
# signal or clock net, and of an engine on a signal net, therefore gets a diode (sg13g2_antennanp)
# of its own, three rows out from the edge that holds the pin, and each gate that an engine output
# drives gets one beside it, unless a diode on the same net already lies within 30 um. At the top the floorplan
# step puts such diodes at the engines' pins before routing (flow/lzmf_top/antennas.tcl); this
# stage adds them for the cells that the repairs put on those nets since.
# The new cells are legalised with every placed cell free to move, since the detailed placer
# moves none of them while the cells around are locked; the nets whose cells moved or gained a
# diode lose their wires and are routed again, and the router's antenna repair runs after.
# ECO_INPUT and ECO_OUTPUT name the databases, as in the other repair stages.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set diode_master [$db findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
    utl::error FLW 948 "No master sg13g2_antennanp."
}
if {[llength [$block getRows]] == 0} {
    utl::error FLW 949 "No placement rows."
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {30 * $dbu}]

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
            [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $terms]
}
set routed_terms [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set routed_terms [$net getName] [net_terms $net]
    }
}

# The placement row nearest to (x, y), and the site of it nearest to x: the diode's origin. A row
# that does not reach x counts by how far it falls short, and the point is drawn into it.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc site_point {x y} {
    set width [$::diode_master getWidth]
    set best {}
    set best_distance {}
    foreach row $::rows {
        lassign $row row_y row_x0 row_x1 site_width orient
        set short [expr {max(0, $row_x0 - $x, $x + $width - $row_x1)}]
        set distance [expr {abs($row_y - $y) + $short}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best $row
            set best_distance $distance
        }
    }
    lassign $best row_y row_x0 row_x1 site_width orient
    set x [expr {min(max($x, $row_x0), $row_x1 - $width)}]
    set sx [expr {$row_x0 + (($x - $row_x0) / $site_width) * $site_width}]
    return [list $sx $row_y $orient]
}

# A diode on the net within reach of the pin's centre
proc has_diode {net x y} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} {
            continue
        }
        lassign [$inst getLocation] dx dy
        if {abs($dx - $x) + abs($dy - $y) <= $::reach} {
            return 1
        }
    }
    return 0
}

# Instance names start with a letter, as Verilog asks: eco_diodes_antenna_N, eco_diodes_last_antenna_N
set prefix "[regsub {^5_4_} $::env(ECO_OUTPUT) eco_]_antenna_"
if {![regexp {^[A-Za-z]} $prefix]} {
    utl::error FLW 951 "Diode names would start with $prefix."
}
set added 0
proc add_diode {net x y} {
    lassign [site_point $x $y] sx sy orient
    set diode [odb::dbInst_create $::block $::diode_master "$::prefix$::added"]
    $diode setOrient $orient
    $diode setLocation $sx $sy
    $diode setPlacementStatus PLACED
    odb::dbITerm_connect [$diode findITerm A] $net
    incr ::added
}

# Macro and engine input pins: a diode three rows out from the edge nearest to the pin
set pins 0
set blocks 0
set driven 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr blocks
    set box [$inst getBBox]
    set mx0 [$box xMin]; set my0 [$box yMin]; set mx1 [$box xMax]; set my1 [$box yMax]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$iterm getIoType] eq "OUTPUT" && ![string match RM_IHPSG13_* [$master getName]]} {
            # A gate that an engine output drives: a diode at the gate's cell
            foreach sink [$net getITerms] {
                set cell [$sink getInst]
                if {[$sink getIoType] ne "INPUT" || [[$cell getMaster] isBlock]
                    || [[$cell getMaster] getName] eq "sg13g2_antennanp"} {
                    continue
                }
                incr driven
                lassign [$cell getLocation] x y
                if {![has_diode $net $x $y]} {
                    add_diode $net $x $y
                }
            }
            continue
        }
        # An engine's clock pin lies in a channel without rows, so its diode would land far off
        # on the clock branch; as in flow/lzmf_top/antennas.tcl, engine clock pins take none.
        if {[$iterm getIoType] ne "INPUT"
            || ([$net getSigType] eq "CLOCK" && ![string match RM_IHPSG13_* [$master getName]])} {
            continue
        }
        incr pins
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 950 "[$inst getName]/[[$iterm getMTerm] getName]: no pin shape."
        }
        if {[has_diode $net $x $y]} {
            continue
        }
        set out [expr {3 * $row_height}]
        set edges [list [list [expr {$y - $my0}] $x [expr {$my0 - $out - $row_height}]] \
            [list [expr {$my1 - $y}] $x [expr {$my1 + $out}]] \
            [list [expr {$x - $mx0}] [expr {$mx0 - $out - [$diode_master getWidth]}] $y] \
            [list [expr {$mx1 - $x}] [expr {$mx1 + $out}] $y]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap px py
        add_diode $net $px $py
    }
}
utl::info FLW 946 "$added antenna diodes added for $pins input pins of $blocks macros and engines and $driven gates that engines drive."

remove_fillers
global_route -start_incremental -allow_congestion
detailed_placement
check_placement
global_connect

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set name [$net getName]
    if {[dict exists $routed_terms $name] && [dict get $routed_terms $name] eq [net_terms $net]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
utl::info FLW 947 "$rerouted nets that gained a diode or whose cells moved are routed again."
global_route -end_incremental -allow_congestion

eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
