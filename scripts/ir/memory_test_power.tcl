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
# all of them must be annotated.
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
set annotation $::env(POWER_OUT).annotation
report_activity_annotation > $annotation
set stream [open $annotation]
set counts [dict create vcd 0 unannotated 0]
while {[gets $stream line] >= 0} {
    if {[regexp {^(vcd|unannotated)\s+(\d+)$} $line -> source count]} {
        dict set counts $source $count
    }
}
close $stream
set annotated [dict get $counts vcd]
set unannotated [dict get $counts unannotated]
puts "pins annotated from the dump $annotated, unannotated $unannotated"
if {$annotated == 0 || $unannotated > 0.01 * ($annotated + $unannotated)} {
    error "$::env(POWER_VCD) annotates $annotated pins under $::env(POWER_SCOPE), $unannotated are left"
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
