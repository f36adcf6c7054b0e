# Per-instance power of one level during the gate-level memory test

read_db $::env(POWER_ODB)
foreach liberty $::env(POWER_LIBERTY) {
    read_liberty $liberty
}
read_sdc $::env(POWER_SDC)

# Parasitics
if {$::env(POWER_SPEF) ne ""} {
    read_spef $::env(POWER_SPEF)
    set parasitics "extracted, $::env(POWER_SPEF)"
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Activity of the window. Pins that the dump misses would take the default activity, so nearly
# all of them must be annotated. Antenna diodes are the exception: they are physical cells that the
# simulated netlist leaves out, with no power of their own, and their input's net is timed from its
# driver, which the dump annotates. Run R26's top left 491 pins of 48,186 unannotated, every one
# an antenna diode's input (418 beside the engines' pins, 73 from the router's repair).
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set annotation $::env(POWER_OUT).annotation
report_activity_annotation -report_unannotated > $annotation
set stream [open $annotation]
set counts [dict create vcd 0 unannotated 0]
set listed 0
set diodes 0
set others {}
set block [ord::get_db_block]
while {[gets $stream line] >= 0} {
    if {[regexp {^(vcd|unannotated)\s+(\d+)$} $line -> source count]} {
        dict set counts $source $count
    } elseif {[regexp {^Unannotated pins:} $line]} {
        set listed 1
    } elseif {$listed && [regexp {^\s+(\S+)$} $line -> pin]} {
        # A port has no instance part
        set slash [string last / $pin]
        set inst [expr {$slash > 0 ? [$block findInst [string range $pin 0 [expr {$slash - 1}]]] : "NULL"}]
        if {$inst ne "NULL" && [[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
            incr diodes
        } else {
            lappend others $pin
        }
    } elseif {[string trim $line] ne ""} {
        error "$annotation: unparsed line '$line'"
    }
}
close $stream
set annotated [dict get $counts vcd]
set unannotated [dict get $counts unannotated]
if {$diodes + [llength $others] != $unannotated} {
    error "$annotation lists [expr {$diodes + [llength $others]}] unannotated pins against its count of $unannotated"
}
set missing [llength $others]
puts "pins annotated from the dump $annotated, unannotated $unannotated: $diodes antenna diode inputs, $missing others"
if {$missing > 0} {
    puts "unannotated, not a diode: [lrange $others 0 9]"
}
if {$annotated == 0 || $missing > 0.01 * ($annotated + $unannotated)} {
    error "$::env(POWER_VCD) annotates $annotated pins under $::env(POWER_SCOPE), $missing other than antenna diodes are left"
}

# Every leaf instance, in the format of the sign-off power report
set scene [sta::cmd_scene]
set count 0
set macros 0
set total 0.0
set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [get_cells *] {
    lassign [sta::instance_power $inst $scene] internal switching leakage power
    set cell [get_property $inst ref_name]
    puts $out "[get_full_name $inst]\t$cell\t$internal\t$switching\t$leakage\t$power"
    set total [expr {$total + $power}]
    incr count

    # Macros are listed in the log, so that a window outside the test shows
    if {[string match RM_IHPSG13_* $cell]} {
        puts [format "macro %-40s %-32s %8.3f mW" [get_full_name $inst] $cell [expr {$power * 1e3}]]
        incr macros
    }
}
close $out

puts "parasitics $parasitics"
puts [format "memory test power %.3f mW over %d instances (%d macros), scope %s" \
    [expr {$total * 1e3}] $count $macros $::env(POWER_SCOPE)]
