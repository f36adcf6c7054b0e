# Top power grid

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch cells, so the revision ties are let go while it runs
source $::env(FLOW_DIR)/lzmf_top/revision.tcl
revision::hold false
global_connect
revision::hold true
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]

# The engine straps: same width and pitch, in phase with the first VDD strap of an engine;
# pdngen counts the offset to the centre of the first strap
set strap_width 6.0
set strap_pitch 75.6
set first_vdd {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "lzmf_engine"} continue
    foreach shape [[$inst findITerm VDD] getGeometries] {
        lassign $shape layer rect
        set x [expr {[$rect xMin] / $dbu}]
        if {$first_vdd eq "" || $x < $first_vdd} {
            set first_vdd $x
        }
    }
}
set strap_offset [expr {fmod($first_vdd + $strap_width / 2.0 - $core_x0, $strap_pitch)}]

# Core grid: ring, Metal1 rails, TopMetal1 straps that continue the engines' straps through the
# south margin, channels and band, and TopMetal2 straps across the die. The ring's sides are 12 um
# (TopMetal1) and its bars 10.5 um (TopMetal2), and the TopMetal2 straps 20 um wide, since the south
# bar carries all the current from the five taps along the edge (first IR estimate of R12: 218 mA a
# rail). TopMetal2 is horizontal, so current from the south taps can only travel north on TopMetal1.
# The bars of the two rails are 5 um apart, the space that the kit's rule TM2.bR asks beside a line
# over 5 um wide over a run of more than 50 um; the sides keep 2 um. The ring spans 30.5 um out from
# 4.5 um off the core on both layers, so the taps on the south bars keep their places (taps.tcl).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths {12.0 10.5} -spacings {2.0 5.0} -core_offsets 4.5
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -spacing [expr {$strap_pitch / 2.0 - $strap_width}] -offset $strap_offset -starts_with POWER -extend_to_core_ring
# One VSS and one VDD TopMetal2 strap must each lie about 10 um over the horizontal channel. Where
# only one rail crossed it (offset 20 um, run R14), the grid generator added a 5 um strap of the
# other rail in the channel, 4.48 um from the first (TM2.bR wants 5 um). The VSS strap is centred
# 0.24 um below the channel's south edge, where trial R15a's offset of 30 um put it at 226 engine
# rows, so the straps cover 9.76 and 12.34 um of the 39.9 um channel.
set channel_south 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "lzmf_engine" && [[$inst getBBox] yMin] == [[$block getCoreArea] yMin]} {
        set channel_south [expr {max($channel_south, [[$inst getBBox] yMax] / $dbu)}]
    }
}
if {$channel_south == 0} {
    utl::error FLW 907 "no engine on the south edge of the core, so no channel for the TopMetal2 straps"
}
set core_y0 [expr {[[$block getCoreArea] yMin] / $dbu}]
set tm2_offset [expr {fmod($channel_south - 0.24 - $core_y0, $strap_pitch)}]
utl::info FLW 908 [format "TopMetal2 strap offset %.2f um, horizontal channel from %.2f um" $tm2_offset $channel_south]
add_pdn_stripe -grid core -layer TopMetal2 -width 20.0 -pitch $strap_pitch -spacing [expr {$strap_pitch / 2.0 - 20.0}] \
    -offset $tm2_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Engines: their TopMetal1 straps are supply pins, joined from the TopMetal2 straps
define_pdn_grid -name engines -macro -cells lzmf_engine -halo 0 -grid_over_boundary
add_pdn_connect -grid engines -layers {TopMetal1 TopMetal2}

# Block buffers
define_pdn_grid -name buffers -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist -halo 0 -grid_over_boundary
add_pdn_stripe -grid buffers -layer Metal5 -width 2.0 -pitch 20.0 -offset 10.0
add_pdn_connect -grid buffers -layers {Metal4 Metal5}
add_pdn_connect -grid buffers -layers {Metal5 TopMetal1}
