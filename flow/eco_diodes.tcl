# Antenna diodes beside every signal input pin of a macro and beside every gate that a hardened
# block drives, on the routed database, then the router again on the nets that gained one.
#
# The router's antenna check (check_antennas) sees the nets up to a macro's pin, not the metal
# and gates inside it: an SRAM's own wire behind an input pin takes up to 41% of the limit, so a
# net that the router passes can break the limit on the GDS (make antenna-check, which counts a
# driver or diode only from the metal on which it joins the net). Each input pin of an SRAM or an
# engine on a signal net therefore gets a diode (sg13g2_antennanp) of its own, on the free site
# nearest to a point three rows out from the edge that holds the pin, and each gate that an engine
# output drives gets one beside it, unless a diode on the same net already lies within 30 um. At
# the top the floorplan step puts such diodes at the engines' pins before routing
# (flow/lzmf_top/antennas.tcl); this stage adds them for the cells that the repairs put on those
# nets since. The SRAMs' clock pins took theirs in the clock tree stage (flow/clock_diodes.tcl):
# this stage stops if one has none within reach, and puts no diode on a clock net.
# No cell moves (flow/diodes.tcl): the clock tree, which the clock tree stage locked, and the hold
# stage's delay cells stay where they are, and only the nets that gained a diode lose their wires
# and are routed again, with the router's antenna repair after.
# ECO_INPUT and ECO_OUTPUT name the databases, as in the other repair stages.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(LZMF_ROOT)/flow/eco_route.tcl
source $::env(LZMF_ROOT)/flow/diodes.tcl
load_design $::env(ECO_INPUT).odb 5_1_grt.sdc
set block [ord::get_db_block]
set reach [expr {30 * [$block getDbUnitsPerMicron]}]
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

# The fillers go first, so that their sites count as free
remove_fillers
diode_init

# Instance names start with a letter, as Verilog asks: eco_diodes_antenna_N, eco_diodes_last_antenna_N
set prefix "[regsub {^5_4_} $::env(ECO_OUTPUT) eco_]_antenna_"
if {![regexp {^[A-Za-z]} $prefix]} {
    utl::error FLW 951 "Diode names would start with $prefix."
}
set added 0
proc add_diode {net x y} {
    diode_place "$::prefix$::added" $net $x $y
    incr ::added
}

# Macro and engine input pins: a diode near a point three rows out from the edge nearest to the pin
set pins 0
set clock_pins 0
set blocks 0
set driven 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    incr blocks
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
                if {![diode_near $net $x $y $reach]} {
                    add_diode $net $x $y
                }
            }
            continue
        }
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            utl::error FLW 950 "[$inst getName]/[[$iterm getMTerm] getName]: no pin shape."
        }
        # An SRAM's clock pin has its diode from the clock tree stage; an engine's clock pin lies in
        # a channel without rows, so its diode would land far off on the clock branch, and as in
        # flow/lzmf_top/antennas.tcl, it takes none.
        if {[$net getSigType] eq "CLOCK"} {
            if {[string match RM_IHPSG13_* [$master getName]]} {
                incr clock_pins
                if {![diode_near $net $x $y $reach]} {
                    utl::error FLW 1005 "[$inst getName]/[[$iterm getMTerm] getName]: clock pin without a diode within 30 um from the clock tree stage."
                }
            }
            continue
        }
        incr pins
        if {[diode_near $net $x $y $reach]} {
            continue
        }
        lassign [diode_pin_point $inst $x $y] px py
        add_diode $net $px $py
    }
}
utl::info FLW 946 "$added antenna diodes added for $pins signal input pins of $blocks macros and engines and $driven gates that engines drive; $clock_pins SRAM clock pins have theirs."

global_route -start_incremental -allow_congestion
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
utl::info FLW 947 "$rerouted nets that gained a diode are routed again."
global_route -end_incremental -allow_congestion

eco_route
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
