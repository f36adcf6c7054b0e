# Top pins
# Every signal pin stays where release 1.4 has it (flow/lzmf_top/pin_positions.txt): clock and core
# reset on the west edge near the clock generator's corner, streams at the band's height on the west
# and east edges, register port, TAP, scan and fault on the north edge.

set block [ord::get_db_block]

set positions [dict create]
set stream [open $::env(LZMF_ROOT)/flow/lzmf_top/pin_positions.txt]
foreach line [split [read $stream] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[llength $line] != 6} {
        utl::error FLW 921 "pin_positions.txt: unparsed line '$line'"
    }
    dict set positions [lindex $line 0] [lrange $line 1 end]
}
close $stream

set placed 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
        continue
    }
    set name [$bterm getName]
    if {![dict exists $positions $name]} {
        utl::error FLW 922 "pin_positions.txt has no position for $name"
    }
    lassign [dict get $positions $name] layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    dict unset positions $name
    incr placed
}
if {[dict size $positions] > 0} {
    utl::error FLW 923 "pin_positions.txt names pins the design lacks: [dict keys $positions]"
}
utl::info FLW 924 "$placed signal pins placed at their release 1.4 positions."
