# Top spares in the band, each beside the logic that a late fix there would most likely touch,
# and the revision tie pairs beside the TAP
source $::env(FLOW_DIR)/spares.tcl
source $::env(FLOW_DIR)/lzmf_top/revision.tcl

proc centre_of {patterns} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set xs {}
    set ys {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lassign [$inst getLocation] x y
                lappend xs [expr {$x / double($dbu)}]
                lappend ys [expr {$y / double($dbu)}]
                break
            }
        }
    }
    if {[llength $xs] == 0} {
        utl::error FLW 972 "spares: no cell matches $patterns"
    }
    set middle [expr {[llength $xs] / 2}]
    return [list [lindex [lsort -real $xs] $middle] [lindex [lsort -real $ys] $middle]]
}

set sites {}
foreach {name patterns} {
    ch0_compare {u_ch0_compare.*} ch1_compare {u_ch1_compare.*} tap_regs {u_tap.* u_regs.*}
    ch0_feeder {u_ch0_feeder.*} ch1_feeder {u_ch1_feeder.*} mbist {u_mbist_ctrl.*}
} {
    lappend sites $name {*}[centre_of $patterns]
}
spares::insert $sites

revision::place {*}[centre_of {u_tap.*}]
